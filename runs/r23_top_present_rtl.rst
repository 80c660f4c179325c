R23 The top on the present RTL and the tile of R22
==================================================

The top's readout was revised after its last layout (R17, RTL of R13, tile
of R14), and its shift mode now times ``scan_en``. R23 lays the top out
again from synthesis on the present RTL and R22's tile views, with the flow
of commit ``8367107`` (8 threads, 12 in the detailed route) up to the third
repair round, and the fourth and fifth rounds, antenna repairs, finish and
views of commit ``80baab3``. The old fourth round's edits
(``flow/nerite_htf/eco/clock_eco.tcl``, for R16's layout) do not run here.

Steps
-----

Figures are the slow corner's setup and the fast corner's hold. The tree
and global route rows are the repairs' own estimates; the repair rounds'
rows are their own extraction after their reroute, read with the
functional SDC (``ECO_ROUTED_SDC`` where the round sets it) and without the
repair's view margin.

===================================  ==========  ==========  ===============================================
Step                                 Setup (ns)  Hold (ns)   Notes
===================================  ==========  ==========  ===============================================
Tree, after its repair               -0.13                   placement parasitics
Global route, after its repair       -0.598                  3 endpoints, tile 3's root gate enable; no
                                                             overflow, 19.78% of resources
Detailed route                                               42 min 25 s, 0 violations, 0 antenna nets
Route repair                         -1.091      -0.062      72 setup, 7 hold endpoints
Round 1                              -1.470      +0.048      12 endpoints, recovery into tile_control0/1
Round 2                              +0.102      +0.051      no endpoint below 0
Antenna repair                                               1 net, then none
Round 3 (margin 0.2 ns)              +0.216      +0.051
Antenna repair                                               none left
Round 4, first variant (not kept)    -0.947      +0.170      421 hold buffers, see below
Round 4, edits only                  -0.088      -0.083      45 hold endpoints, repaired by round 5
Antenna repair                                               none left
Round 5                              +0.083      +0.050      101 hold buffers; 3 delay cells made buffers
Antenna repair                                               4 violations, then none
===================================  ==========  ==========  ===============================================

Round 1: the reset tree
-----------------------

The route repair's worst path ended at a sorter register (-1.091 ns); its
recovery paths had +0.385 ns. Round 1's ``repair_design`` mended 78
fanout violations, among them the 15 sinks of the trigger reset's
``wire17333``, with two levels of ``sg13g2_buf_2``, and its
``repair_timing`` does not work on recovery checks: the reset from
``u_trg_reset/stage2`` into ``u_tile_control0/hold_open`` then ran through
twelve buffers of 0.5 to 0.9 ns each, most of them ``sg13g2_buf_2`` and
``sg13g2_buf_4`` driving 0.21 to 0.46 pF, and missed by 1.470 ns. Round 2's
path buffering (``flow/common/eco/path_buffer.tcl``) takes recovery paths
like any other: it made 19 of the tree's buffers one size larger, and the
round ended with no endpoint below zero.

A run of the command on round 2
-------------------------------

A run of the command on the antenna repair after round 2, finished to GDS
(``TOP_FINISH_FROM=5_7_antenna_eco``; unrecorded, without bench, coverage,
mutants, gate-level runs, DRC and LVS), read setup +0.097 ns and hold
+0.031 ns, and failed two checks:

- clocks: port skew 0.759 ns against 0.5 in the functional mode, 135 of
  287 port registers of ``trg_clk`` more than 0.5 ns before the mean
  (5.045 ns), the worst ``u_feeder/input_hits[103]`` at 4.285 ns. The
  shift mode counts all 3,991 ``trg_clk`` flops, since ``scan_en`` is free
  in it, and passed at 0.759 ns against its limit of 1.2 ns.
- electrical: slew 3.108 ns against 2.507 at the diodes on the tiles'
  ``scan_mode`` pins (one net from a ``sg13g2_buf_4`` up all four tiles),
  0.609 to 0.617 ns against 0.595 at three SRAM input pins, and fanout 16,
  12 and 11 at ``clkbuf_0`` of merge_01's beat-0 gate, ``clock_tap_rings_1``
  and ``clock_tap_rings_0``.

``make flat-timing`` on that run's netlist and parasitics passed: setup
+0.097 ns at the slow corner (from the top into the tiles +0.097, from the
tiles into the top +0.432, between tiles +0.940), hold met on every path
(+0.023 ns at the fast corner), the shift mode met.

The early port registers, read on round 3's extraction against that mean:
the feeder's input registers, each group under one subtree
(``clkbuf_regs_6_`` -0.80 ns, ``clkbuf_0_clock_tap_feeder_3_net`` -0.72,
``clkbuf_regs_5_`` -0.63, ``clkbuf_regs_4_`` -0.58), the sorter's
``trk_valid`` and ``trk_first`` (-0.50) and ``trk_data`` (-0.42 to -0.45),
two scan chain ends in merge_23 (-0.51), the readout's ``fifo_count`` and
``fifo_read_ptr`` (-0.44) and ``reserved[]`` (-0.41). The latest were two
scan chain ends in the readout's FIFO (+0.42, +0.45) and ``ro_*``
(+0.35). The feeder's input registers launch the paths into the tiles'
root gate enables, which had 0.10 to 0.40 ns to spare.

Round 4: the edits
------------------

``flow/nerite_htf/eco/clock_eco_r23.tcl`` (procedures in
``eco/clock_edit.tcl``): ``sg13g2_buf_2`` chains ahead of the feeder's four
subtrees (4, 3, 2 and 2 cells), the sorter's ``trk_control`` and
``trk_data`` gates and the readout's ``clkbuf_regs_1_`` and
``clkbuf_regs_2_`` (one each), one buffer at each of the two early scan
chain ends' clock pins, the two late ones one level up their tree; a copy
beside each of the three clock drivers over the fanout limit; an
``sg13g2_buf_8`` beside each tile's ``scan_mode`` pin in a chain from the
south; the two ``sg13g2_buf_2`` at SRAM pins one size larger and a
``sg13g2_buf_4`` after the hold cell at the third. 25 cells in all.

The first variant repaired in the session of the edits. Nets that had lost
sinks kept their old parasitics and new nets had none, and its hold repair
found 493 endpoints (the feeder's input registers and scan paths in the
readout's FIFO among them) and inserted 421 buffers, one of 1.175 ns on
``ro_ready``; it ended at -0.947 ns from ``ro_ready`` into
``u_readout/reserved[4]``, and was stopped before its antenna repair. In
a session of the fast corner alone, the path from ``ro_ready`` that the
1.175 ns cell stood on had 0.58 ns of hold with it, about 0.19 without.

The round now routes the edits and repairs nothing (``ECO_REPAIR=0``); its
path buffering still buffered six weak drivers on the tile controls' paths
into the root gates. It ended at -0.088 ns at tile 2's root gate enable,
with 45 hold endpoints to -0.083 ns, and the port registers within about
0.36 ns of the mean (the project's reading, midway between early and late
arrival, against the mean that sign-off had read 0.07 ns above OpenSTA's
plain mean of all ``trg_clk`` flops on round 2).

Round 5
-------

Round 5 repairs on the routed edits (``flow/common/eco/hold_cells.tcl``
made 3 of 4 delay cells on paths below 0.15 ns plain buffers; path
buffering buffered 3 drivers and made 4 buffers larger on the tile
controls' paths; repair with 0.05 ns of setup margin and the tiles' view
margin; 101 hold buffers) and ended at +0.083 ns and +0.050 ns, with no
slew, capacitance or fanout miss in its own reading.

Sign-off
--------

A full run of the command on the antenna repair after round 5 (recorded in
``runs/signoff.csv``) ended in ``SIGNOFF FAIL nerite_htf (not signed off):
29 passed; failed: gatesim``:

=====================================  ==========================================
Check                                  R23
=====================================  ==========================================
Setup, slow corner, functional mode    +0.077 ns, ``u_feeder/input_hits[72]`` into
                                       tile 2's root gate enable
Hold, fast corner                      +0.030 ns, ``written_age[8]`` into a scan
                                       input of ``write_address[9]``
Recovery, slow corner                  +0.236 ns
Shift mode (``scan_en`` timed at       setup +14.864 ns (``scan_en`` into tile 0's
40 ns)                                 root gate test enable), hold +0.030 ns
Port skew, functional mode             0.422 ns against 0.5, ``ro_data[27]`` at
                                       5.414 ns, mean 4.992 ns, 287 port registers
Port skew, shift mode                  0.659 ns against 1.2, all 3,991 ``trg_clk``
                                       flops
Clock slew (typical)                   93.1 ps against 150
Electrical                             19 of 19 (slew, capacitance, fanout)
IR drop                                0.075% VSS, 0.076% VDD
DRC                                    clean, the kit's 590 main rules, 3,124 s
LVS, routing, antennas                 pass
Bench, coverage, mutants               16 of 16; 100% lines, 97.95% branches;
                                       30 of 30, 15 of 20 in control
Cells, buffers and ties aside          24,406
Levels                                 pass, on R22's tile report
Gate-level runs                        0 of 24
=====================================  ==========================================

Every gate-level run (12 tests, each from the synthesized and the final
netlist, from random starts and from all ones) stops at
``htf_trackback.v:147`` in ``u_tile0.u_trackback.g_unit[0]`` at 4 ns. At
the top the tiles are simulated as their RTL. The bench keeps the resets
high through the power-up cycles, so that their assertion is a falling
edge, and in those cycles the tiles' token, its copies and ``last_load``
hold random values while the tiles' reset input, from the top's reset
synchronizer, may read high. The token-copy check there, and the two
frame-spacing checks of ``htf_tile``, hold only once their registers have
been reset. R17's top passed these runs on the tile RTL of R13, which had
none of these checks.

Two versions of a cure were tried, neither kept:

- A flag per check that starts clear and is set while the reset is low,
  which the check waits for. On new lines, the tile's synthesized netlist
  changed (the numbering of its cells), so the tile's layout would have to
  be built again.
- The same flag and term inside inline ``ifndef SYNTHESIS`` directives, on
  lines that were blank or held the checks' conditions: synthesis then
  wrote the tile's netlist byte for byte as before (a scratch synthesis),
  the top's gate-level runs passed 24 of 24 on this layout
  (``signoff run --only gatesim``), the tile's bench passed and
  ``make frame-spacing`` still stopped its bad inputs. The tile's sign-off
  then failed its design check (``rtl/tool_switches``: six places where
  one tool reads other code than another) and was stopped.

The flag goes in with the tile's next layout. Stopping the tile's run had
emptied its folder, so the tile's sign-off was run again on the unchanged
RTL and layout of R22, unrecorded, for the top's levels check and flat
timing.

Flat timing, power and views
----------------------------

``make flat-timing`` on both levels' sign-off netlists and parasitics
passed: setup +0.077 ns at the slow corner (top into tiles +0.128 ns,
tiles into the top +0.433 ns, tile to tile +0.940 ns, inside a tile
+0.104 ns), hold +0.030 ns at the fast corner, the shift mode met.

``make power`` (both levels' final netlists, extracted parasitics, the
bench's workload at three loads, typical corner): 16.07 mW with empty
frames, 80.62 mW at 8% and 175.43 mW at 30% segment occupancy, ratios
0.092 (limit 0.15, met) and 0.460 (limit 0.45, missed; R17 0.439 on the
tile of R14). At 8% each tile's clock runs in 0.997 of the cycles, and the
four tiles give 54.3 of the 80.62 mW.

The project's own checks on the final netlists and databases of R23's top
and R22's tile: ``make scan-shift`` passed (the top's 4 chains of 997 to
998 flops on ``trg_clk`` and 1 of 230 on ``cfg_clk``, the tiles' 8 of 424
to 425, every chain shifting), ``make gate-share`` passed (95.5% of the
chip's flops behind clock gates; tile 95.7%, top 94.7%) and ``make xcheck``
passed (no control output unknown after reset).

The top's views are recorded in ``runs/r23_top_views.sha256``.
``make views-readback`` on them failed with 3 findings: setup from the top
into a tile 0.587 ns in the views against 0.127 ns flat, between tiles
1.053 against 0.886 ns, and hold into a tile 0.351 against 0.290 ns at the
fast corner. ``doc/images/nerite_htf_routed.png`` shows the routed top.
