R24 The tile laid out again on the RTL with the checks' reset flags
===================================================================

The tile's token-copy check and its two frame-spacing checks now wait for
a flag that the tile's first reset sets (commit ``a9d0b2a``). The flag feeds
only the checks, which synthesis removes, but it moves the numbering of the
synthesized netlist: ``1_2_yosys.v`` went from 64,926 to 64,580 cells, with
the lines of every surviving cell unchanged. R24 lays the tile out again
from synthesis with the committed flow (8 threads, the detailed route on 9,
the route and antenna repairs on 4), on a new machine.

Why the flags
-------------

R23's sign-off of the top failed every gate-level run at
``htf_trackback.v:147`` at 4 ns: the tiles, simulated as their RTL, start
from random values while their reset input may read high before the
bench's first reset. The top's RTL bench run from three random starts and
from all ones (``+verilator+rand+reset+2`` with seeds 1 to 3, and
``+verilator+rand+reset+1``, the twelve runs each) failed 48 of 48 with the
old RTL (``htf_tile.v:94`` and ``:101`` at 4 ns) and passes 48 of 48 with
the flags. ``signoff run --only gatesim`` on a top netlist synthesized with
the tile as a black box (the CI route, ``TILE_BLACKBOX=1``), with the tile's
views written from its tree stage, passed all twelve runs on that netlist
from every start; its final-netlist half could not run, with no top
layout. ``make frame-spacing`` still stops on frames two and four cycles
apart and on a forced token copy.

The mutant draw moved with the flags' expressions: the tile's control
group catches 13 of 20 (``htf_tile:mutants:control`` in the pending list);
the top's draw meets both groups.

Steps
-----

Figures are the slow corner's setup and the fast corner's hold; the repair
rounds' rows are their own extraction after their reroute.

====================================  ==========  ==========  ============================================
Step                                  Setup (ns)  Hold (ns)   Notes (R22 on the old RTL)
====================================  ==========  ==========  ============================================
Global route, after its repair        +0.125                  estimate (R22 +0.173)
Detailed route                                                12 violations after 12 iterations, 1 h 2 min
                                                              beside other runs (R22: 5)
Route repair                          -0.215      +0.013      3 Metal2 spacing violations left (R22 0)
Round 2                               -0.613      +0.052      (R22 -0.728)
Round 3                               -0.172      +0.052      3 endpoints (R22 -0.188)
Round 4                               +0.010      +0.051      no endpoint below 0 (R22 -0.052)
Round 6 (not taken)                   -0.342      -0.004      39 drivers lifted over 184 flops
Round 7 (not taken)                   -0.940      +0.046      76 endpoints
Antenna repair after round 4                                  no antenna violation; 7 router violations
====================================  ==========  ==========  ============================================

Rounds 6 and 7 were written for R22's layout, whose port registers missed
the skew limit by 6 ps behind one far buffer. On R24's round 4 the sixth
round's bound (0.12 ns after a mean of 2.202 ns) took in 184 flops, the
latest at 2.406 ns, inside the limit of 0.3 ns; lifting their drivers
made the paths into them lose setup, and the repair ended at -0.342 ns
with one hold miss. After it the seventh round found 156 flops of the
cluster's unit 1 (``east1``) at about 2.70 ns behind no far-sink buffer,
and its repair ended at -0.940 ns. The finish therefore takes round 4
(``TILE_ANTENNA_FROM`` now defaults to ``5_6_timing_eco4``).

Route violations
----------------

The route repair left three Metal2 spacing violations at (971.9, 410.3 to
411.3) between ``u_select/_12754_`` and the clock net
``clknet_1_0_1_u_cluster/g_batch[0].batch_clk``; rounds 2 to 4 kept them.
The antenna repair after round 4 routed its diodes and ended after 20
iterations with seven violations on the same two nets: the three
spacings and four shorts. No round yet routes those nets again on the
tile; the top has such a round (``eco/reroute_shorts.tcl``).

Sign-off
--------

The full ``signoff run`` on the finish of round 4's antenna repair
(recorded, on 10 cores; its LVS ended after 9 minutes and its DRC after 21) ended in
``SIGNOFF FAIL htf_tile`` with 23 checks passed. Setup was met by
+0.031 ns at the slow corner and hold by +0.057 ns at the fast corner; port
skew read 0.194 ns against 0.3 (slow corner; 0.131 typical, 0.105 fast),
clock slew 54.4 ps against 150; DRC on the kit's main rules (1,281 s),
antennas, equivalence, gate-level runs (18 of 18), coverage, power, IR drop
and the grid passed. Three checks failed::

    fail shorts: 1 shorts: u_select/_12745_ [u_select/_22328_/Y (974.16, 410.13)]
        with clknet_1_0_1_u_cluster/g_batch[0].batch_clk (routing and LVS)
    fail rules/Short/Metal2: 2 (routing)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst
        clkbuf_1_0_0_u_select/rank_clk/X 16 (at most 8),
        clkbuf_1_1_0_u_select/rank_clk/X 16 (at most 8)  (every mode and corner)

The control mutants stayed open at 13 of 20. The short is the router's
(the antenna repair's report names the select net ``u_select/_12754_``
there); the fanout is the tree stage's, on selection's rank gate, which
R22's layout did not have. Neither is mended yet: the next rounds are a
reroute of the select net alone and a split of the two rank-clock drivers.
