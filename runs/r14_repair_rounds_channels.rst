R14 Weak drivers, the top's route repair and clear channels
===========================================================

Three threads ran side by side on the RTL of R13: a fourth timing repair
round on the tile's routed database, the top's route repair, timing repair
and sign-off on the floorplan of R13, and the next top floorplan, judged at
the global route.

The tile's fourth repair round
------------------------------

R13's three rounds resized 5 cells and left -0.442 ns. The stage's log
shows why: on a routed database the resizer finds no estimated parasitics
(``EST-0027``), every buffering move fails (``RSZ-0075``, once for each
driver on the path), and the path's gates are cells that the library has
in one size only (``sg13g2_nand3_1``, ``o21ai_1``, ``a221oi_1``,
``xnor2_1``). The worst path ran through an ``sg13g2_nand3_1`` that drove
62 fF in 0.76 ns at 0.86 ns slew, and a ``buf_2`` behind it took 0.41 ns
from that slew. A greedy probe that tried every larger size of every cell
on the path found no gain.

``flow/common/eco/path_buffer.tcl`` now runs ahead of the repair: each
stage of a path below ``ECO_PATH_SLACK`` whose own delay is over 0.25 ns
with an output slew over 0.20 ns gets a ``buf_4`` beside it, or, when it
is a buffer itself, one size more. The round then places, routes and
extracts as the others do.

==========================================  ==========  ========  =========  ======  ===========
Database                                    Setup (ns)  TNS (ns)  Endpoints  Hold    Slew / cap
==========================================  ==========  ========  =========  ======  ===========
R13 round 3 (sign-off figure)               -0.442      -6.67     27         0.053   0 / 0
Round 4, paths below 0.05 ns (taken)        -0.249      -6.03     60         0.051   0 / 0
Round 5 on round 4, below 0.05 ns           -0.553      -5.37     12         0.051   0 / 0
Round 4, paths below 0.3 ns                 -2.256      -123.3    258        0.047   2 / 1
==========================================  ==========  ========  =========  ======  ===========

Round 4 buffered 125 drivers and resized 62 buffers, and a second run of it
gave the same figures. Round 5 found the next path through an
``sg13g2_a221oi_1`` that drives 54 fF in 0.76 ns, which the 0.05 ns bound
of round 4 had not reached; its own edits lengthened that path. The wider
bound buffered 512 drivers and rerouted 2,599 nets. The finish stage takes
round 4, through the antenna repair.

The top's route repair
----------------------

``make top-eco`` on the detailed route of R13 ran the router again for 20
iterations on 4 threads (7 minutes): the 75 Metal5 shorts fell to 20, and
no antenna violation was left. All 20 lie on tile 3's first VSS strap
(y 1,236.86 to 1,239.46 um) and beside it, on 11 nets of the readout, the
segment ring and the track ring. Their guides take Metal4 down from the
channel between tiles 2 and 3 onto rows over tile 3, where the floorplan
blocks Metal4, and then Metal5 east over the tile:

::

    u_readout/net19775
    756000 1224000 763200 1260000 Metal4
    756000 1224000 1389600 1231200 Metal5

The router can only leave such a guide by a wrong-way Metal5 jog across the
strap. After the tree, that channel held 193 cells of the segment ring,
the feeder and the readout and their repair buffers, the channel between
tiles 1 and 2 held 129 and the one between tiles 0 and 1 held 33; their
nets had no other way out than over a tile.

On the route repair's extraction, setup misses by 4.060 ns (339
endpoints), hold by 0.587 ns (275 endpoints), with 225 slew and 76
capacitance misses (slow corner, the timing repair's own figures).

The top's timing repair
-----------------------

The first run stopped at once: removing the tree stage's rebuffer chains
after the incremental global route had started merged nets whose routes it
held (``GRT-0703``). The chains now go before it starts
(``eco/timing_eco_early.tcl``, 48 cells in chains of three or more), and the
repair no longer stops on a net that the removal merged away. The round
then marked the 11 nets of the shorts for a new global route, buffered 469
weak drivers and resized 249 buffers, and ``repair_design`` with the length
bound on detours added 346 buffers: 4,423 nets changed. Its detailed route
ended after 20 iterations with about 700 violations, and the extraction
read:

::

    timing_eco: after the repair
    worst slack max -6.325
    worst slack min -0.198
    timing_eco: after the repair: 426 setup and 4 hold endpoints missed; 60 slew and 28 capacitance violations

The length bound strung ``sg13g2_buf_2`` chains on the reset tree (a
recovery path of -2.85 ns through 20 of them), and the rerouted outputs of
tile 1 and the nets of ``u_merge_01`` came back with 0.7 to 0.9 pF. The
round is not taken, and the top's repair rounds now leave detours alone
(``ECO_MAX_WIRE_LENGTH=0``), as the tile's have since R13.

The next top floorplan, at the global route
-------------------------------------------

Two changes, each at a cause found in R13 and above:

- ``sg13g2_buf_1`` is kept out of synthesis and every repair
  (``DONT_USE_CELLS``): the tree stage's repair had strung 20 of them on one
  tile control's path, and the reset tree's drove 0.1 pF each at 1.3 ns.
- A soft blockage over each channel between vertically adjacent tiles
  (``macro_halo.tcl``) keeps the placer's logic out of it. A hard one left
  three repair buffers on long wires across a channel without a site in
  reach (``DPL-0036``).

=============================  ==========  ========  ==========================
Run                            Overflow    Setup     Worst (global route)
=============================  ==========  ========  ==========================
R13 last floorplan             198         -4.680    tile control 0's rebuffer
                                                     chain, root gates, merge 2/3
Both changes                   0           -2.406    root gate of tile 3
=============================  ==========  ========  ==========================

The setup figures are the global route's own parasitics with no repair
there (estimates). TNS fell from -278.1 to -16.9 ns. The root gates'
enables read -0.60, -0.38, -1.03 and -2.41 ns (R13: -1.8 to -2.1), the
tile control's ``frame_data`` -1.16 ns and ``u_merge_23`` -0.38 ns. On tile
2's gate, the last cell of the enable, an ``sg13g2_nand3_1``, drives the
1.2 mm wire across the tile (127 fF) in 1.41 ns at 1.72 ns slew, which also
lengthens the gate's setup time to 0.58 ns.

A third change was tried and taken out: the feeder registering each tile's
window OR from the segment pins, so that the gate's enable starts at a
register. The bench, coverage and mutants passed on it (top mutants 30 of
30, control 15 of 20), but tile 0's window wraps to the segment pins of
the die's south end, 4 mm away, and after the tree's repair the new
registers' inputs missed by 6.41 ns (TNS -612 ns). The RTL stays as it was.

Sign-off of the route repair on R13's floorplan
-----------------------------------------------

The finish stage took the route repair (``5_4_eco.odb``), and the command
ran every check but DRC, coverage and mutants (``signoff run
signoff/nerite_htf.toml --only ...``; coverage and mutants are the RTL's,
run in CI). Its first run stopped in ``rtl``, ``structure``, ``crossings``
and ``equiv``: Yosys refused the netlist, since the clock balance names
each delay cell and the net that it drives alike, and the appended numbers
meet (``Cannot add cell `\clock_delay_feeder_020194' because a signal with
the same name was already created``). The same names made the SPEF reader
drop 800 coupling entries in the repair sessions (``STA-1652``). The top's
final report hook now renames such nets (44 in this database) before the
netlist, DEF and SPEF are written; the clock balance itself is left for
the next tree.

::

    SIGNOFF FAIL nerite_htf (not signed off): 20 passed; failed: macros;
    open: routing, lvs, slack, clocks, electrical, levels;
    not run: coverage, mutants, drc, record

- ``slack``: setup -4.083 ns (338 of 9,550 endpoints, ``u_feeder/input_hits[45]``
  to ``u_tile_control0/hold_open``), recovery -3.121 ns (12 endpoints, the
  reset tree), hold -0.610 ns slow (89 endpoints), -0.470 ns typical (140),
  -0.403 ns fast (248), into scan data pins of the readout's FIFO.
- ``electrical``: slew at 225 pins at the slow corner (worst 5.87 ns on a
  tile-edge diode), capacitance at 70 (``u_feeder/frame_meta[15]``,
  917 fF against 600), fanout at 5 clock taps (``clock_tap_rings_1``, 38
  against 8).
- ``clocks``: port skew 1.306 ns at the slow corner (268 of 287 port
  registers over 0.5 ns), 0.744 ns typical; clock slew 167.8 ps at 6 pins
  (typical).
- ``routing``: 7 Metal5 shorts with VSS at y 1,238.16 um over tile 3;
  ``lvs``: one short, VSS with two readout nets, at those shorts.
- ``macros`` fails: the layout was made with the tile's LEF less its Metal4
  obstruction (``tile_route_lef.tcl``), which the top replaces by routing
  obstructions of its own; the command compares the layout's LEF with the
  hand-off LEF. This is the first top sign-off since R12 made that change.
- ``levels``: the tile's report says OPEN (its slack).
- Passed: lock, design, size, structure, equiv, crossings, antenna, bench,
  gatesim, placement, grid, rtl, parasitics, corners, power (186.1 mW with
  each tile at its own 31.2 mW), constrained, exceptions, sdc, ir, goals.

Power at three loads
--------------------

``make power`` on this top and R13's tile, with their extracted
parasitics, first read 0.172 of full load with empty frames. Its tile
figure counted each tile's clock tree as running: with the clock defined
on the tile's port, OpenSTA takes the port's activity from the clock, not
from the simulation, and only warns that the port never toggled
(``STA-1453 clock trg_clk pin trg_clk has no vcd transitions``). At 0%
the root gates never open (0.000 openings a cycle for all four), so each
tile was counted with 2.94 mW of clock power that the simulation does not
have. ``level_power.tcl`` now reads the tile port's simulated activity
first against a virtual clock: a tile whose clock did not toggle in the
window is judged with every pin from the simulation (its clock buffers then
count as logic), and otherwise the clock is defined on the port again and
the fraction of cycles in which it ran is recorded (0.997 at 8% and 30%,
where the tiles are counted as clocked in every cycle).

=====  =============  =========  =====  ==========  ======  =====  =====  =====
Load   Clock network  Registers  Logic  Macro pins  Cells   Ratio  Limit  SRAMs
=====  =============  =========  =====  ==========  ======  =====  =====  =====
0%     10.02          3.24       2.80   0.03        16.08   0.096  0.15   16.36
8%     40.62          18.46      14.16  0.15        73.40   0.440  0.45   17.11
30%    59.02          43.46      64.11  0.21        166.80  1.000         19.00
=====  =============  =========  =====  ==========  ======  =====  =====  =====

mW at the typical corner over the traffic window, extracted parasitics
(``make power``, ``POWER PASS``). R10 read 0.226 with empty frames, before
the root gates. The top's own clock network (10.0 mW at 0%) is now the
largest part of the idle power.

The floorplan with clear channels, routed and signed off
--------------------------------------------------------

The global route of the floorplan with clear channels was routed in
detail (``make top-route``, 12 threads): the first pass ended with 1
violation after its 40 iterations, and the flow's five antenna rounds put
in 1,472, 106, 12, 3 and 1 diodes, each route ending with 1 violation
(46 min 46 s in all; R13: 75 shorts after 2 h 07 min). The route repair
cleared that short; its five antenna rounds each put in one diode beside
``u_sorter/final_words[15]`` and found it again (cumulative ratio 228.98
against 200).

On the route repair's extraction the stage read setup -1.948 ns (210
endpoints) and hold -1.975 ns (302 endpoints), with 319 slew and 65
capacitance misses. The finish took that database, and the command ran
every check but DRC, coverage and mutants, on the tile's views of R13:

::

    SIGNOFF FAIL nerite_htf (not signed off): 18 passed; failed: equiv, macros,
    routing, antenna, lvs; open: slack, clocks, electrical, levels;
    not run: coverage, mutants, drc, record

- ``routing`` and ``lvs`` pass on every item and fail only because their
  pending rows stand with nothing failing; both rows are removed.
- ``equiv`` compared the layout with a netlist from the synthesis of the
  window-OR RTL that had been taken out, which the build folder still held.
  Run again against the synthesis of the RTL that was laid out, it passed
  (6 of 6 items). The gate-level runs of the synthesized netlist in the
  first run read that same netlist, and passed; those of the layout's
  netlist passed too.
- ``antenna``: the one net above.
- ``macros``: the tile's Metal4 obstruction, as on R13's floorplan.
- ``slack``: setup -1.968 ns (209 of 9,550 endpoints), from the feeder's
  input register to the root gate of tile 3; hold -1.975 ns slow, -1.358 ns
  typical, -1.008 ns fast (130, 166, 266 endpoints), into scan data pins
  from the tile controls' ``tile_ready`` to the feeder. No recovery miss.
- ``clocks``: port skew 1.169 ns slow (137 of 287 port registers over),
  0.619 ns typical; no clock slew miss.
- ``electrical``: slew at 319 pins (up to 3.85 ns), capacitance at 62 (up
  to 610 fF on a hold buffer), fanout at 8 (the SRAM rings' clock taps,
  38 against 8), and the SRAM clock pins' slew at the typical and fast
  corners (0.681 ns against 0.476).
- Passed: lock, design, size, structure, bench, placement, gatesim,
  crossings, grid, rtl, power (186.0 mW with each tile at its own
  31.2 mW), parasitics, corners, constrained, exceptions, sdc, ir, goals.

Against the route repair of R13's floorplan signed off above, setup went
from -4.083 to -1.968 ns, the recovery miss (-3.121 ns) and the clock
slew misses went away, the 7 shorts and the LVS short went away, and
port skew went from 1.306 to 1.169 ns; hold got worse (-0.610 to
-1.975 ns) on the scan paths between the tile controls and the feeder.

A timing repair round on that database (``make top-timing-eco``, detours
left alone, 444 weak drivers buffered and 90 buffers resized, 2,831 nets
changed) read on its own extraction:

::

    timing_eco: after the repair
    worst slack max -0.965
    worst slack min -0.143
    timing_eco: after the repair: 45 setup and 4 hold endpoints missed; 43 slew and 27 capacitance violations

Its detailed route ended after 20 iterations with 124 violations. The
antenna repair's session (``make top-antenna-eco``) routed them again for
20 iterations and five antenna rounds and ended with 186 Metal5 shorts, 9
of them with VSS, in the channel between tiles 2 and 3 and over its edges
(x 300 to 800 um, y 1,250 to 1,350 um), where the 2,831 rerouted nets met,
and the same one antenna net. The round is not taken, and its finish was
stopped.

The top's DRC
-------------

``signoff run signoff/nerite_htf.toml --only drc`` on the same final GDS
ran the kit's main rules to their end for the first time on any revision
of the top, in 58 minutes beside the other runs (the extra rules are left
out, as a release run of over 10,000 cells does):

::

    FAIL  drc          3 of 4 items passed, 3465 s
            fail pending/*: nothing fails under the pending row nerite_htf:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

The GDS holds every shape and cell of the database, and the 590 rules
found nothing. The ``nerite_htf:drc`` row is removed.

Flat timing and the views read back
-----------------------------------

``make flat-timing`` read the functional mode from ``nerite_htf.func.sdc``
alone, while sign-off reads ``nerite_htf.func_mode.sdc`` after it, which
holds ``scan_en`` low. With ``scan_en`` free, 13,145 of 13,760 top-to-tile
paths failed by up to 5.07 ns, from the ``scan_en`` port through the top's
``sg13g2_buf_2`` tree into the tiles' clock-gate test enables. The check
now takes a list of files for each mode, as sign-off does. On the top's
sign-off netlist and parasitics above and the tile's of R13:

======  ======  ========  =========  =================  =================  =================
Mode    Corner  WNS       WHS        tile to tile       tile to top        top to tile
                                     setup / hold       setup / hold       setup / hold
======  ======  ========  =========  =================  =================  =================
func    slow    -2.167    -1.975     0.187 / 0.422      -2.167 / 0.986     0.666 / 0.191
func    fast    2.501     -1.008     5.206 / 0.152      3.719 / 0.300      3.951 / 0.116
shift   slow    23.837    -1.975     31.854 / 0.422     23.837 / 0.986     23.930 / 0.191
shift   fast    25.886    -1.008     36.873 / 0.152     25.886 / 0.300     26.118 / 0.116
======  ======  ========  =========  =================  =================  =================

ns, extracted parasitics, clocks propagated. The check fails with 6
findings: setup on 227 of 544 paths from tile outputs into the top, and
the top's own scan hold paths (the same -1.975 ns as sign-off). Every path
across a tile's edge meets hold, the halo links between tiles by
+0.152 ns at the fast corner (R10: -0.262 ns on 30 of 192).

``make views-readback`` on these views placed and timed the tile's LEF and
Liberty in the top against flat timing: the views read setup 0.211 ns
(tile to tile) and 0.263 ns (tile to top) more optimistic than the flat
netlists, and hold 0.057 ns more optimistic on the halo links and 0.061 ns
more pessimistic from tile to top, against a margin of 0.05 ns (4
findings; R10 and R11: up to 0.48 ns). The picture of the top's LEF shows
the notch, the pins on their edges and the obstructions. ``make views``
wrote 21 views with their manifest; the views are of a layout that is not
signed off, so their checksums stay out of the documents.
