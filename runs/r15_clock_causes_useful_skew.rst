R15 The top's clock and repair at their causes, and useful skew in the tile
===========================================================================

Two threads ran side by side: the top, laid out again from synthesis
with R14's tile views and five changes at causes that R14's sign-off
showed, and a fifth repair round on the tile's routed database. The RTL
is that of R13 at both levels.

The top: five causes from R14's sign-off
----------------------------------------

Each change answers a miss of R14's sign-off on the floorplan with clear
channels (flow of commit ``7609d00``):

- **A copy of a tap on the trunk.** The tree builder split the sinks of
  tap ``south_1`` onto a copy of its buffer, ``clone_1_clock_tap_south_1``,
  hung on the trunk beside the tap. The balance delayed the tap only, so
  tile control 2's registers stayed at 1.6 to 1.9 ns while every other
  register of the top sat at about 6 ns, and its scan paths into the
  feeder (``tile_ready`` to ``u_feeder/base_next[6]/SCD``) missed hold by
  1.975 ns. ``clock_balance.tcl`` now puts each copy behind the tap's
  delay and counts its registers with the tap's.
- **Moved clock pins over the fanout limit.** Gates and SRAM clocks that
  the balance takes from higher up their tree had gathered on the taps'
  nets (``clock_tap_rings_1``: 38 loads against 8, 0.68 ns of slew at an
  SRAM clock, typical corner). A moved pin now joins a net only below 8
  loads, and otherwise a ``buf_8`` of its own on that net.
- **Clock wires estimated as Metal2.** The platform estimates clock wires
  at 2.5 ohm/um. On R14's database that estimate put the trunk's third
  stage at 1.367 ns where sign-off read 0.784 ns on the routed trunk and
  taps (Metal3 and Metal4 over most of their length), and the feeder's
  registers came out 1.1 ns earlier than the balance had put them: port
  skew 1.169 ns. The balance now estimates clock wires at Metal4's values
  (0.998 ns for the same stage).
- **The root gate drives the tile's clock pin alone.** The root gate is the
  library's only clock gate, ``sg13g2_slgcp_1``, and the tile's clock pin
  loads it with 150 fF: 0.94 ns of slew at the pin, 0.81 ns through the
  gate, and the tile's view then gave 3.92 ns from its clock to its
  candidate outputs. Each gate now drives the pin through an
  ``sg13g2_buf_16`` (``clock_trunk.tcl``).
- **Slew under the library's limit.** The timing repair buffers no net of
  one load, and a net under the library's 2.5 ns slew limit is no design
  violation: the last gate of tile 3's enable, an ``sg13g2_nand3_1``,
  drove its wire at 2.28 ns of slew (1.83 ns, and 0.66 ns of setup time at
  the gate). Slew and capacitance are now repaired with margins of 50 and
  20% from the tree stage on, and the global route repairs design and
  timing on its own parasitics again (R08 had switched that off for an
  overflow that no longer exists); R14's sign-off had 319 slew misses at
  diodes and hold buffers placed after the last repair.

Two smaller ones: a scan chain that ends on an output without a port
buffer gets one (``scan_out[36]`` met logic directly, ``port_buffers``),
and the finish puts the tile's Metal4 obstruction back into the tile's
master, so that the final database holds the tile as handed off
(``macros``, see below).

The first run of the tree stage stopped on ``EST-0104`` (parasitics not
estimated again after the copy was moved); the second was stopped by hand
to add the root buffers. The third:

===========================  =========  =========  ==========  ==========
Tree stage                   Tile pins  Registers  After tree  After repair
===========================  =========  =========  ==========  ==========
R14, clear channels          4.10 ns    6.13 ns    -6.21       -4.27, hold -1.893
R15                          2.45 ns    4.44 ns    -3.165      -1.438, hold met
===========================  =========  =========  ==========  ==========

(slow corner, placement parasitics, the stage's own figures). The repair
before the timing repair inserted 1,466 buffers on 1,015 nets (1,267 slew
misses at the 50% margin). Two faults of the balance were seen and left
for the next tree: with the copy on the tap's input, the first delay cell
drove two ``buf_8`` and took 2.15 ns, so ``south_1``'s 211 registers came
to 4.635 ns against 4.435; and the delay step that the balance learns from
one tap carried that 2.15 ns to the next, which then took 20 and 16
``buf_2`` trims instead of delay cells.

At the global route: 28 overflow after 20 iterations (R14: 0), in gcells
at the edges of tiles 3 and 2 where the channel between them meets the
tiles' obstructions, and two beside tile 1. The repair there inserted 181
buffers (213 slew misses) and left setup at -0.657 ns on one endpoint, the
root gate of tile 3 (R14 at the global route, with no repair: -2.406 ns),
and hold at -0.322 ns (``u_feeder/frame_base[4]/SCD``).

The detailed route took 57 minutes and left 28 Metal5 shorts after its
five antenna rounds (R14: 1), 26 of them in the channel between tiles 2
and 3 (y 1,290 to 1,307 um) and 2 at y 2,449 um. The route repair
(``make top-eco``, 20 iterations on 4 threads) left one short, between
``net17008`` and ``u_seg_ring/net17781`` at (724.1, 1,298.1) on Metal5, and
no antenna violation. On its own extraction:

::

    timing_eco: before the repair
    worst slack max -0.789
    worst slack min -0.103
    timing_eco: before the repair: 79 setup and 29 hold endpoints missed; 7 slew and 6 capacitance violations

A round that only routes the two nets of that short again, with new
guides and no repair (``make top-short-eco``, ``ECO_REPAIR=0``), ended with
10 Metal5 shorts in the same channel, 8 of them on ``net17008``. It is not
taken; the finish takes the route repair.

The tile's fifth repair round: useful skew
-------------------------------------------

After round 4 the tile's last misses lay on two stages of one pipeline,
read on its final database with the slow corner's extracted parasitics:
``token`` to the cluster's ``column_result`` (-0.31 ns, 34 endpoints) and
``column_result`` to selection's ``place`` and ``taken`` (-0.18 ns, 31
endpoints). The ten token flops had 5.19 ns of setup to spare on their
inputs and 0.63 ns of hold on their outputs into other registers, and the
column results are launched from three batch clock gates.
``flow/htf_tile/eco/useful_skew.tcl`` takes the token flops' clock from
higher up the tree and the batch gates' by less, through new ``buf_8``
cells, and the round then buffers weak drivers and repairs as round 4 did.

==========================================  ==========  ========  =========  ======
Round 5, on its own extraction              Setup (ns)  TNS (ns)  Endpoints  Hold
==========================================  ==========  ========  =========  ======
Round 4 (its input)                         -0.249      -6.03     60         0.051
Walk to the last net no earlier (taken)     -0.120      -0.87     18         0.044
Walk to the nearest net                     -0.152      n/a       22         0.033
==========================================  ==========  ========  =========  ======

The first walk moved the token flops 0.44 ns and the batch gates 0.22 ns
(asked 0.65 and 0.30), and a second run of it gave the same figures. The
second walk moved the token flops 0.51 ns; the hold repair then delayed
their paths into the cluster's ``west1`` registers, which came to miss
setup.

Through its antenna repair, finish and views, the first walk signed off
as:

::

    SIGNOFF FAIL htf_tile (not signed off): 26 passed; failed: clocks; open: slack

- ``slack``: setup -0.125 ns (16 of 9,964 endpoints, TNS -0.765 ns,
  ``token[8]`` into ``g_batch[1].g_slot[5]``'s column result); hold +0.197
  ns slow, +0.115 ns typical, +0.047 ns fast.
- ``clocks`` fails: port skew 0.448 ns at the slow corner against 0.3
  (``token[7]`` at 1.749 ns, mean 2.197 ns, 6 of 3,293 registers over) and
  0.306 ns typical, and clock slew 158.7 ps at ``token[12]`` (typical,
  limit 150 ps). The command counts every register of the tile's clock
  port in the port skew, so no register may sit more than 0.3 ns from
  the mean: the token flops, at 2.27 ns before the round, can come at
  most 0.37 ns earlier.

The tile's layout therefore stays at round 4 (``SIGNOFF OPEN``, -0.250 ns,
R14), and the rule ``make tile-timing-eco5`` stays out of the chain. A
round within the limit (token flops about 0.35 ns earlier, the batch gates
less, smaller groups for the clock slew) would reach about -0.08 ns by the
same arithmetic; it was not run.

Sign-off of the top
-------------------

The finish took the route repair, with the tile's views and GDS of R14
(round 4). Its final report put the tile's Metal4 obstruction back into
the tile's master and renamed 128 nets that shared a cell's name. A first
full run of the command, with the pending rows of R14, ended in
``SIGNOFF FAIL``: ``macros`` and ``antenna`` passed and failed only on
their now empty pending rows, ``record`` on R10's figures, and ``routing``
and ``lvs`` on the short. With those rows removed and rows for the short
added, a second full run with ``--record`` (commit ``ab9f4cf``) gave:

::

    SIGNOFF OPEN nerite_htf (not signed off): 24 passed; open: routing,
    lvs, slack, clocks, electrical, levels; not applicable: frozen,
    rebuilt, faults, record

=========================  ==========================  ==========================
Check                      R14 (clear channels)        R15
=========================  ==========================  ==========================
Setup, slow                -1.968 ns, 209 endpoints    -0.778 ns, 72 endpoints,
                                                       TNS -19.02 ns
Hold, slow / typ / fast    -1.975 / -1.358 / -1.008    -0.096 / -0.033 / -0.059
Output hold, fast          met                         -0.030 ns, 3 of 202 ports
Port skew, slow / typ      1.169 / 0.619 ns            0.659 ns / met
Slew, slow                 319 pins                    7 pins
Capacitance, slow          62 pins                     6 pins
Fanout                     8 pins (38 on a tap)        2 pins (12 on a tap)
Antenna                    1 net                       passes
Tile view (``macros``)     fails                       passes
Routing, LVS               pass                        1 Metal5 short
DRC, main rules            clean (run of its own)      clean (2,985 s)
IR drop, VSS / VDD         0.071 / 0.067%              0.113 / 0.064%
Cells, buffers aside       24,109                      24,370
=========================  ==========================  ==========================

The worst setup path now runs from tile 3's candidate output into the
merge of tiles 2 and 3: the tile's view gives 3.68 ns from its clock pin to
``cand_data[16]`` with 151 fF on it, against 3.92 ns in R14 (R13's views) behind the
root gate alone. The worst hold paths end on scan data pins
(``u_readout/g_fifo[4].entry_word[41]`` to ``u_seg_ring/read_data[126]``,
``u_tile_control2/hold_open`` to ``u_feeder/threshold_current[2]``). The
port registers' mean clock arrival is 4.868 ns at the slow corner.

``make flat-timing`` on this sign-off's netlist and parasitics and R14's
tile: 7 findings, setup -0.809 ns on 56 of 544 paths from tile outputs into
the top and -0.225 ns on 2 of 416 from the top into the tiles, hold
-0.177 ns (slow) and -0.059 ns (fast) on the top's own paths; every path
across a tile's edge meets hold, the halo links by +0.105 ns at the fast
corner (R14: 6 findings, -2.167 ns and -1.975 ns).

Power on the netlists that sign-off judged
------------------------------------------

``make power`` on this top and R14's tile, with their extracted parasitics
(mW, typical corner, the bench's traffic window):

=====  =============  =========  =====  ==========  ======  =====  =====  =====
Load   Clock network  Registers  Logic  Macro pins  Cells   Ratio  Limit  SRAMs
=====  =============  =========  =====  ==========  ======  =====  =====  =====
0%     10.31          3.17       3.16   0.03        16.68   0.098  0.15   16.36
8%     41.06          18.37      15.20  0.15        74.78   0.438  0.45   17.11
30%    59.40          43.41      67.73  0.22        170.76  1.000         19.00
=====  =============  =========  =====  ==========  ======  =====  =====  =====

``POWER PASS``: 0.098 of full load with empty frames and 0.438 at 8%
occupancy (R14, on R13's floorplan and tile: 0.096 and 0.440).

What is left
------------

- The short: the channel between tiles 2 and 3 carries the ring, feeder and
  readout nets east-west on Metal5 over the tiles' edges; the tree stage's
  slew repair put 1,466 buffers into the design and the global route left
  28 overflow there. A wider channel, or the slew repair's buffers kept out
  of it, are the next floorplan's to try, judged at the global route.
- Setup: the tiles' outputs into the merges, and the root gates' enables
  (tile 3's read -0.657 ns at the global route). The enable's logic runs
  from the feeder's input register, at the registers' latency, to the
  gate at the tile's clock pin, about 2 ns earlier.
- Hold on scan data pins and three ``trk_data`` outputs, by at most 0.1 ns:
  a timing repair round would mend these, if its reroute keeps out of the
  channel.
- The tile: a useful-skew round within the port skew limit, or the RTL's
  register stage.
