R12 The revision after the first pass: exact cluster rule, top clocking and sorter, tile pins
=============================================================================================

The revision of the plan after runs R09 to R11, in three parts: the tile's
exact cluster rule and nearest-voter track-back, measured at synthesis and
not taken; the top's root clock gates, settings pins and staged sorter,
taken (commit ``5e75881``); and the flow's changes to the tile's pins, the
top's Metal5 and floorplan, and the clock trunk (commits ``c098b58`` to
``1e558f5``), run on the committed tile and the revised top.

The exact cluster rule
----------------------

The statement of work's rule (every active cell in exactly one cluster,
regions wider than four columns cut at multiples of four, DR-14, DR-16,
DR-23) was written as a strip formulation: a narrow region with lowest
column *s* is a connected piece of strip [*s*, *s* + 3] with a cell in
column *s* and no active neighbour in columns *s* − 1 or *s* + 4; cells in
no such piece are wide, and wide pieces are cut at block edges. Each
structure passed a unit test against a global reference (connected
components on the 128-column map, then the cut) over random, full,
checkerboard, U-shaped, serpentine and wraparound maps, 1,600 to 2,520
tile cases, and failed on a reference without the cut. Synthesis of the
cluster unit alone, Yosys with the slow Liberty, and OpenSTA at 8.333 ns
with 0.25 ns uncertainty and 5% derate, without wires:

=====================================  ==========  ==========  ===============  ==========
Structure                              Cells       Area (um2)  Worst slack      Candidates
=====================================  ==========  ==========  ===============  ==========
Strip scans, one cycle                 100,886     1,033,619   -12.67 ns        *E* + 7
2x2-square ladder, two cycles          49,858      589,339     -2.13 ns         *E* + 8
                                                               (+0.78 after
                                                               5,150 buffers)
Ladder in three parts, three cycles    45,981      559,252     -18.47 ns        *E* + 8
                                                               (+0.21 after
                                                               5,767 buffers)
=====================================  ==========  ==========  ===============  ==========

None fits: the whole present tile is 34,774 cells at synthesis, each
structure needs a cycle from selection, and the tile's wires take about
1.5 ns of the period. The step that counts sizes per reference column
(about 38,000 cells in the second structure) dominates, because it counts
each cell in up to four overlapping windows. A nearest-voter track-back
that rebuilds each kept cluster from its reference cell took 31,712 cells
and -0.92 ns on its own, and a selection of the exact top eight from up to
six clusters a column did not finish ABC in 34 minutes. The tile keeps the
bounded rule and the nearest hit, and the rows ``cluster_rule``,
``trackback_rule`` and ``cluster_wide`` stay in ``signoff/pending``. A
reference model, cases and a bench for the exact rules were written and
passed against the first structure's RTL; they are not in the repository,
since the RTL they judge is not.

The top's revision
------------------

The sorter is three register-bounded merges (``u_sorter/u_merge_01``,
``u_merge_23``, ``u_merge_final``), each tile's clock comes through a root
gate (``htf_tile_control``), and every tile's threshold pins carry the
frame's value from *E* + 1. The committed bench passes at both levels with
the new directed cases for DR-22 and DR-24, and mutants pass. Yosys, tile
as a black box: the top went from 17,337 to 15,204 cells, the sorter's own
logic from 10,275 to 556 cells plus three merges of 2,362.

The tile with its new pins
--------------------------

The committed tile RTL with the new pin plan, port buffers and clock-leaf
split, ``make tile-route``:

====================================  ================  ============================
Figure                                R12               R07 to R11
====================================  ================  ============================
Input ports buffered after stitching  9                 none (10 unbuffered, R11)
Clock leaves split (far sinks)        36                none
Setup after the tree and repair       -0.059 ns         -0.133 ns
Hold buffers after the tree           158               150
Global route overflow                 0                 0
Setup at the global route             -0.244 ns,        -0.421 ns (R07)
                                      TNS -8.1 ns
Detailed route                        1 h 42 min,       2 h 56 min, 160 violations
                                      49 violations     (R09)
                                      (28 spacing,
                                      21 shorts)
Route repair                          none left         146 left (R11)
====================================  ================  ============================

The detailed route's leftovers lie at x 1,000 to 1,200 um, y 400 to
600 um (14, beside the lower candidate pins) and at x 200 to 400 um (29),
none in the northeast corner that held R11's 146. The worst path at the
global route runs into the cluster unit's column results, no longer from
selection into track-back.

The tile's full sign-off
^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/htf_tile.toml --record`` on the route repair, after
finish, GDS and views of the flow above (the route repair took the
detailed route's 49 violations to none in 18 iterations). A first run
failed routing, DRC, LVS and clocks only because their pending rows stood
with nothing failing under them; with the rows removed the run ends in
``SIGNOFF OPEN htf_tile (not signed off): 25 passed; open: slack,
electrical``.

=============  ==============================  ==============================
Check          R12                             R11
=============  ==============================  ==============================
routing        passes                          146 violations, 49 shorts
lvs            passes                          16 shorts
clocks         passes                          clock slew 372 ps at 10 pins
drc            passes                          31 (M2.b 20, M3.b 8, M3.a 2,
                                               M2.d 1)
setup, slow    -0.937 ns, 231 endpoints,       -1.342 ns, 435 endpoints,
               TNS -41.3 ns                    TNS -141 ns
hold, fast     -0.027 ns, 3 endpoints          -0.016 ns (7), removal
                                               -0.025 ns
slew, slow     2 pins, up to 2.711 ns          32 pins, up to 2.879 ns
capacitance    4 pins, up to 320.8 fF          26 pins, up to 447.9 fF
port buffers   7 scan_out ports unbuffered     10 scan_in and reset ports
=============  ==============================  ==============================

The worst setup path now starts at the frame's threshold register
(``u_threshold/threshold[2]``, 320.8 fF of load, which every cell's
comparison reads) and ends in the frame tokens; selection into track-back,
R11's worst, is no longer among the misses. The hold misses run from the
``win_layer`` pins into the beat registers at the fast corner. The scan
outputs now leave the chains' last flops without a buffer, as the inputs
did before the stitching hook buffered them.

The top on the new floorplan
----------------------------

The revised top with the committed tile's clock-tree views
(``TILE_ABSTRACT_SOURCE=4_cts``), the derived floorplan (die 2,453.76 x
4,917.78 um, notch from x 1,472.16 um and y 2,952.18 um), the Metal5
setting and the clock trunk, ``make top-grt``.

After placement and the tree, the sorter no longer limits setup: the worst
paths are tile 0's ``scan_out`` to its port (-1.98 ns), ``scan_en`` into
scan-enable pins (-1.42 ns), and the reset synchronizer's recovery paths
(-0.26 ns) after hold repair put delay cells on them (placement parasitics,
slow corner, TNS -289 ns; 1,290 hold buffers). The trunk reaches the
tiles' clock pins at different points along its length::

    network latency u_tile0/trg_clk        4.02 ns (+2.35 ns inside the tile)
    network latency u_readout/reserved[2]  0.80 ns
    tile pins 1.36 / 2.25 / 3.39 / 4.02 ns (tiles 3 to 0)

A trial that delayed the nearer taps brought the four tile pins to within
0.05 ns of one another (3.21 to 3.26 ns), but matching the top's facing
registers to the tiles (pin plus 1.87 to 2.35 ns inside) broke the port
registers' skew (3.82 ns) and setup (-2.59 ns, feeder to a root gate's
enable): the feeder's port register is also the register that drives the
tiles' window pins, and the root gates sit at the tile pins' latency while
their enables come from the feeder. Insertion near a quarter of the period
cannot hold with the tile pins at about 3 ns. That trial is not taken;
the structure needs a change at the feeder's boundary first (``top_clock``).

The global route did not converge. Its congestion reports over three
rounds of 20 extra iterations stayed between about 17,000 and 25,700
overflow (13,953 to 18,516 of it vertical), most of it at y 3,000 to
4,000 um: vertically over tiles 0 and 1 (x 500 to 1,250 um), where no
vertical layer is open, in and beside the east strip (x 1,250 to
1,750 um), where ``u_merge_01``'s 6,293 cells stand in a strip 180 um
wide, and through the notch. The feeder's cells, which drive the tiles'
west pins, were placed mostly in the east strip (median x 1,330 um), next
to the segment ring. The stage was stopped after 67 minutes; no detailed
route of the top was run on this revision. The next floorplan must place
the feeder and the merge stages by region and widen the east strip beside
``u_merge_01``, which the wire count alone (171 um) did not allow for.

What failed or was not run
--------------------------

- The top on the revised RTL reached its global route only: no detailed
  route, sign-off run, gate-level run, scan shift, power or flat timing.
  Its figures in the README remain those of the previous RTL (R10, R11).
- The timing-repair stage v2 was run once, on R11's tile database: -1.342
  to -1.067 ns on the parasitics it read, with no reroute extracted. It
  was not run on R12's tile.
- A DRC run of the main rules alone on R10's top GDS was stopped after
  25 minutes, when the machine's memory ran short beside other jobs; the
  top's DRC is still unjudged.
- The views' timing read-back (``make views-readback``) on R10 and R11
  found the views up to 0.48 ns optimistic against flat timing at the slow
  corner and 0.20 ns at the fast corner; the cause is not found.
