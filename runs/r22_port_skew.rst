R22 The tile rebuilt from its committed flow, and two repair rounds for port skew
================================================================================

R21's tile sign-off missed setup by 0.052 ns at 3 endpoints and the port
skew limit by 2 ps. R22 builds the tile again from synthesis on a new
machine, from the committed RTL and flow (8 threads, the detailed route on
9), and adds two repair rounds on the routed database after the fourth.

Rebuild
-------

Every stage up to the fourth repair round gave R21's figures exactly:

====================================  ==========  ==========
Step (slow corner)                    R21         R22
====================================  ==========  ==========
Global route, after legalizing        +0.173 ns   +0.173 ns
Routing resources used                54.05%      54.05%
Detailed route, router's count        5           5
Detailed route, time                  1 h 15 min  35 min
Routed, before the repair rounds      -0.399 ns   -0.399 ns
Round 2 (own extraction)              -0.728 ns   -0.728 ns
Round 3                               -0.188 ns   -0.188 ns
Round 4                               -0.052 ns   -0.052 ns
====================================  ==========  ==========

R21's detailed route ran beside other runs on fewer cores than threads.

Cause of the port skew miss
---------------------------

In the tile's functional mode ``scan_en`` reaches every flop, so sign-off
counts all 3,394 flops as port registers and holds each within 0.3 ns of
their mean clock arrival. ``beat_threshold[2]`` and ``rst_retimed`` sit
beside the clock pin on the east edge, about 700 um from the leaf of the
ungated register tree that feeds them. The tree stage split them off that
leaf onto a buffer of their own (``clock_leaf_buffer22404``, post_cts.tcl),
which arrives 0.3 ns after the mean.

Sixth round: drivers lifted
---------------------------

``flow/htf_tile/eco/port_skew.tcl`` (``make tile-skew-eco``) lifts the
input of each buffer that drives a flop more than 0.12 ns after the mean
one level up its tree, and the round then repairs as the fourth does,
aimed 0.1 ns above the limit. On round 4's extraction the mean was
2.175 ns and ``beat_threshold[2]`` arrived at 2.492 ns. The edit lifted 21
drivers over 71 flops. The repair resized 15 cells and added 7, and the
round read setup +0.090 ns and hold +0.055 ns, with no slew or capacitance
miss. The antenna repair after it ended with no violation.

Its full ``signoff run`` (recorded) ended in ``SIGNOFF FAIL htf_tile``
with 25 checks passed. Setup was met at +0.091 ns and hold at +0.050 ns
(fast corner), so the pending row on setup had nothing left under it. DRC
on the kit's main rules (1,548 s), LVS, antennas, routing, electrical,
equivalence, gate-level runs, coverage, mutants, power and IR drop passed.
The clocks check still failed::

    fail port_skew/func/slow_1p08V_125C/trg_clk: 0.30618 ns (at most 0.3),
    beat_threshold[2]$_DFF_PN0_/CLK at 2.378, mean 2.072;
    2 of 3394 port registers over

The typical and fast corners passed (0.225 and 0.182 ns). The lift had put
the 700 um wire onto the upper driver (``clkbuf_4_3_0_trg_clk_regs``, then
321 fF at 97 ps of slew), whose slower edge took back the level that the
lift gained: the far buffer's stage grew from 0.26 to 0.38 ns.

Seventh round: the far wire on a buffer of its own
--------------------------------------------------

``flow/htf_tile/eco/port_skew_far.tcl`` (``make tile-skew-eco2``) gives
each far-sink buffer behind a flop still 0.2 ns late a new
``sg13g2_buf_16`` beside a driver higher up the tree, which drives the long
wire alone. The level is the one that lands the flops nearest the mean, for
the present delay of the far part and for one 0.15 ns shorter. On the sixth
round's extraction it chose ``clknet_2_0_0_trg_clk_regs`` (1.675 ns), for
an expected -0.106 to +0.044 ns from the mean. The round's repair then had
no setup or hold miss to mend: it added 2 cells and read setup +0.078 ns
and hold +0.065 ns on its own extraction.

Its full ``signoff run`` (recorded) ends in ``SIGNOFF PASS htf_tile``, 27
checks passed:

======================================  ==============  ==============
Sign-off (tile)                         Sixth round     Seventh round
======================================  ==============  ==============
Setup, slow corner                      +0.091 ns       +0.079 ns
Hold, fast corner                       +0.050 ns       +0.066 ns
Port skew, slow corner (limit 0.3 ns)   0.306 ns        0.185 ns
Port skew, typical and fast             0.225, 0.182    0.145, 0.116
Clock slew, typical (limit 150 ps)      57.5 ps         57.5 ps
DRC, the kit's main rules               clean, 1,548 s  clean, 1,249 s
Verdict                                 FAIL (clocks)   PASS
======================================  ==============  ==============

The latest register against the mean is now ``u_threshold/halo[31]``
(2.258 ns against 2.073 ns). Electrical, routing, LVS, antennas,
equivalence, gate-level runs (18 of 18), coverage (100% lines, 98.7%
branches), mutants (29 of 30, 14 of 20 in control), power (32.9 mW at the
30% workload) and IR drop (0.087% on VDD) pass. The views that sign-off
judged are recorded in ``runs/r22_tile_views.sha256``, and
``doc/images/htf_tile_routed.png`` shows the routed tile.

The seventh round's edit was checked beforehand on the sixth round's
database with sign-off's parasitics, in an OpenROAD session of its own,
where it chose the same level. No corner or mode other than those listed
above was judged separately, and the top was not laid out on this tile
before this record.
