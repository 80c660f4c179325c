R08 Top routes across and around the macros
============================================

R06 left the top's global route overflowing on about 20,000 edges, nearly
all of them edges with no capacity at all over the tiles and the SRAMs.
This run found three causes, one in the global router and two in the
placement, and fixed each. The top ran from the tile's clock-tree views
(``TILE_ABSTRACT_SOURCE=4_cts``) while the tile routed.

Metal5 over the macros
----------------------

The tile's abstract blocks Metal1 to Metal4 and leaves Metal5 open between
its supply straps, yet the global router reported horizontal edges with no
capacity over every tile. Global routes of the R07 top placement, two
congestion iterations each, read from the same DEF with edited copies of
the tile's LEF:

==========================================  ==========  ====================
Tile LEF, router's layer range              Metal5      Horizontal overflow
                                            resources   over the tiles
==========================================  ==========  ====================
as written (OBS Metal1-4), Metal2-Metal5    1,355,231   9,853 edges
supply pins cut to one point each           1,356,703   9,881 edges
OBS on Metal1-3 only                        2,605,306   none
OBS on Metal1-2 only                        2,605,306   none
as written, Metal2-TopMetal1, TopMetal1     1,903,855   18 edges
at no capacity
==========================================  ==========  ====================

So the router withdraws its top layer over a macro whose obstructions reach
the layer below it; the tile's supply pins play no part. The top now
routes globally with TopMetal1 in the range at an adjustment of 1.0, so
that TopMetal1 takes no route, and sets the range back to Metal2-Metal5
before the detailed route (``flow/nerite_htf/global_route.tcl`` and
``global_route_done.tcl``). TopMetal1 carries the supply straps and stays
out of the detailed router's range.

Wraparound halo links
---------------------

With Metal5 open, the remaining overflow over the tiles was vertical. The
48 links between tile 0's north edge and tile 3's south edge had been
buffered on the straight line through the tiles, and the detailed placer
had put the buffers in the channel between tiles 1 and 2 (for example
``net20277``, ``u_tile3/halo_hi_in[3]`` from a buffer at (533, 2464) um,
190 overflowing edges alone). The links are now held ``dont_touch`` from
the floorplan to the end of global placement and then buffered along their
real path, each in a lane of its own in the east strip, with buffers at
most 700 um apart (``flow/nerite_htf/halo_wrap.tcl``, 530 buffers).

The SRAM column
---------------

No vertical layer crosses an SRAM. The attempts, in order, each judged at
the clock tree (slow corner, placement parasitics) or at the fifth
congestion iteration of the global route:

=================================================  ================================
Placement of the SRAM column                        Result
=================================================  ================================
soft blockages over the five gaps                   logic moved below and above
                                                    the stack; 8,737 vertical edges
                                                    overflowing over the SRAMs
soft blockage over the whole column                 capture registers up to 3 mm
                                                    from their pins; WNS -2.53 ns
                                                    (``A_DOUT`` clock-to-output
                                                    6.8 ns)
exclusive fences over the pairs' gaps for the       global placement diverged
capture registers                                   (GPL-0304)
whole column blocked, capture registers moved to    buffers that timing-driven
their pins after global placement                   placement had added stayed on
                                                    the old path; WNS -5.06 ns
the same, with the SRAM outputs held                WNS +0.020 ns after the tree;
``dont_touch`` until then                           5,783 vertical edges over the
                                                    SRAMs, from tie cells placed
                                                    anywhere and from the resizer's
                                                    buffers on shared inputs
=================================================  ================================

The last step puts the tie cells beside their pins and gives each
functional input pin a buffer at its gap's west mouth, with the input nets
held as well (``flow/nerite_htf/sram_pins.tcl``).

Global route
------------

With all three fixes the top's global route (Metal2 derated by 0.65,
Metal3 to Metal5 by 0.15) converged over its 30 congestion iterations:

=========  =========================  ==========
Iteration  Overflowing edges          Overflow
=========  =========================  ==========
5          5,319                      6,701
10         4,598                      4,834
15         3,831                      3,968
20         68                         80
30         (final report)             66
=========  =========================  ==========

At the fifth iteration what remained lay over the tiles (3,042 vertical
edges, from ``cand_data`` and the sorter's nets) and in the east strip
(1,488 edges with some capacity), and only 108 edges over the SRAMs. The
final overflow is 60 on Metal4, 4 on Metal5 and 2 on Metal2. A trial with
Metal2 derated by 0.45 and Metal4 by 0.10 on the same database was down to
35 edges at the 25th iteration; it was not needed.

Timing after the tree and its repair, slow corner, placement parasitics
(estimates): WNS -0.234 ns, TNS -0.34 ns.

Detailed routes
---------------

The global route that the top then ran took 20 congestion iterations and
no repair (``TOP_GRT_SETTINGS``), because the flow's incremental route
after the resizer's repair ran every congestion iteration again and had
not ended after 30 minutes; its final overflow was 1,594 (583 on Metal2,
296 on Metal3, 606 on Metal4, 109 on Metal5). The flow's incremental
routes drop ``-allow_congestion`` and stopped the first attempt with
GRT-0116; the route's hook now adds it (``flow/nerite_htf/route``).

The tile's detailed route of R07 reached 17 violations at the 38th
iteration after 2.2 hours and then made no progress: its 43rd
("stubborn") iteration ran over 16 minutes, most of it on one thread. It
was stopped, and both detailed routes are now bounded: the tile's at 12
iterations on 9 threads, the top's at 40 on 6, each followed by the flow's
antenna repair and a further detailed route for each round.

Violations at each iteration:

=================  =========================================================
Route              Violations
=================  =========================================================
tile, iterations   32,790 14,794 14,015 3,164 1,653 1,137 809 752 685 648
0 to 12            567 489 425
tile, antenna      149 antenna violations, 180 diodes; then 12,061 3,009
round 1            2,709 1,572 1,260 1,153 1,045 974 853 846 789 775 773
tile, antenna      12 antenna violations, 14 diodes; then 2,242 1,234 1,223
round 2            1,140 1,124 (running)
top, iterations    30,521 4,663 3,885 958 ... 448 (16) ... 311 (24) ...
0 to 40            224 (32) ... 175 (40)
top, antenna       853 antenna violations, 1,434 diodes; then 22,678 2,833
round 1            2,416 364 317 311 310 310 310 310 304 ...
top, rounds 2, 3   further rounds (the third: 10 antenna violations, 13
                   diodes); the route ended with 233 violations
=================  =========================================================

Each antenna round reroutes from the routed database and its diodes undo
much of the last iterations' work, so a bounded route with up to five
rounds takes longer than its main iterations. The top's detailed
route ended with 233 violations and its fill cells (stage done); the
tile's was still in its second antenna round (about 1,200). Neither level
has extraction, GDS, hand-off views or a full sign-off run from this run.

Not run here: timing after the global route (the top had no repair
there), power, and the own checks on routed netlists.
