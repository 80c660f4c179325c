Physical design
===============

Nerite-HTF is built in two levels. The tile ``htf_tile`` is hardened once
and placed four times in ``nerite_htf``, which sees it as a macro with the
LEF and the slow and fast Liberty views written from the tile's placed
database. The flow is OpenROAD-flow-scripts through synthesis, followed by
the project's own Tcl scripts at the floorplan and placement hooks. This
guide gives the floorplan, the clock and power plans and the port budgets,
and shows how each size follows from the synthesized area.

Running the flow
----------------

You build each level from the project's root:

========================================  ==============================================
Target                                    Result
========================================  ==============================================
``make tile-place``, ``tile-cts``         tile synthesized, placed, clock tree built
``make tile-grt``, ``tile-route``         tile routed globally, then in detail
``make tile-gds``                         tile filled, GDS written
``make tile-abstract``                    tile LEF and Liberty (slow, typical, fast),
                                          one session a corner
``make top-route``, ``top-gds``           the same for the top, against the tile's views
``make views``                            hand-off views of both levels in
                                          ``build/handoff``
``make signoff``                          ``signoff run`` at both levels and the own checks
``make check-floorplan LEVEL=htf_tile``   floorplan and scan targets held
``make ci-flow``                          the continuous-integration flow below
========================================  ==============================================

Each stage runs the flow's own steps and records the SHA-1 of its inputs
(netlist or database, settings, hook scripts and its command line) in
``build/stamps``. A stage runs again only when that sum changes, whatever
the files' dates, and a change to a level's ``config.mk`` therefore reruns
that level from synthesis. Each level runs at a fixed thread count
(``TILE_CORES`` and ``TOP_CORES``, 8 by default, and 9 and 6 for the
detailed routes, which run side by side), because the flow's results
repeat exactly only at the same count. The top reads the tile's
views from its final database; ``TILE_ABSTRACT_SOURCE=4_cts`` lets it start
from the tile's clock-tree database while the tile routes.

The settings of each level are in ``flow/htf_tile/config.mk`` and
``flow/nerite_htf/config.mk``. Both synthesize hierarchically with the
area script of ABC and remove ABC's buffers at the floorplan, because the
delay script gave slower logic on this kit. Both load the slow and the fast
corner, so that repair sees both. The hooks are:

===========================  ====================================================
Hook                         Script
===========================  ====================================================
``MAKE_TRACKS``              ``flow/common/make_tracks.tcl``
``FASTROUTE_TCL``            ``flow/LEVEL/fastroute.tcl``
``POST_FLOORPLAN_TCL``       ``flow/LEVEL/floorplan.tcl`` (scan replacement)
``IO_CONSTRAINTS``           ``flow/LEVEL/pins.tcl``
``MACRO_PLACEMENT_TCL``      ``flow/nerite_htf/macro_place.tcl``
``POST_MACRO_PLACE_TCL``     ``flow/nerite_htf/macro_halo.tcl``
``PDN_TCL``                  ``flow/LEVEL/pdn.tcl``
``POST_GLOBAL_PLACE_TCL``    ``flow/common/global_place.tcl`` (chains, report);
                             at the top ``flow/nerite_htf/global_place.tcl``,
                             which places the SRAM pins' cells and the
                             wraparound links first
``POST_DETAIL_PLACE_TCL``    ``flow/common/detail_place.tcl`` (setup repair, report)
``POST_CTS_TCL``             ``flow/common/post_cts.tcl`` (SDC read again, repair)
``PRE_GLOBAL_ROUTE_TCL``     ``flow/nerite_htf/route/global_route.tcl`` (top only:
                             tile antennas, layer range, congestion allowed)
``POST_GLOBAL_ROUTE_TCL``    ``flow/nerite_htf/global_route_done.tcl`` (top only)
``PRE_FINAL_REPORT_TCL``     ``flow/nerite_htf/finish/final_report.tcl`` (top only:
                             releases the notch's obstructions, renames the
                             wraparound links' escaped names)
===========================  ====================================================

Between the detailed route and the finish stage, a route-repair stage
(``make tile-eco``, ``make top-eco``, ``flow/common/eco/route_eco.tcl``)
reruns the detailed router on the routed database with its own bound of 20
iterations, one antenna round if the rerouting breaks the rule, and the
filler cells. On the top it took the 233 violations that the bounded route
left to 4 (run R09).

A timing-repair stage follows (``make tile-timing-eco``, ``make
top-timing-eco``, ``flow/common/eco/timing_eco.tcl``). It extracts the
routed wires with the kit's OpenRCX rules and scales their capacitance by
1.12 for the slow corner and 0.88 for the fast one, as sign-off does for
maximum and minimum RC. The extraction runs in an OpenROAD session of its
own (``flow/common/eco/extract.tcl``): OpenRCX rewrites the wires of the
database that it extracts, and the detailed router then stopped on wires
that it could not read back (DRT-1010) and counted nearly a million
violations in its first iteration. On the tile's route this
read a worst setup slack of -1.342 ns, 452 missed endpoints, 32 slew and 26
capacitance violations, against sign-off's -1.340 ns, 434, 32 and 25 (run
R09). It then runs ``repair_design`` and ``repair_timing`` for setup (0.05
ns margin) and hold on those parasitics, places only the new and resized
cells (every other cell is locked meanwhile), removes the wires of every net
whose pins changed or moved, brings the global route up to date for them,
and routes them with the detailed router among the routes that stand. Each
level adds its own edits:

=================================================  ===========================================
Script                                             Edits
=================================================  ===========================================
``flow/htf_tile/eco/timing_eco_pre.tcl``           before the repair: a buffer at each input
                                                   port that drives logic directly (the scan
                                                   chains are stitched after the flow buffers
                                                   the ports), and a buffer at the far end of
                                                   each clock leaf whose register pins are
                                                   over 0.2 ns of slew at the slow corner
``flow/nerite_htf/eco/timing_eco_post.tcl``        after the repair: a diode beside each new
                                                   gate that a tile output drives, and beside
                                                   each tile input whose net lost its diode
=================================================  ===========================================

The stage repairs no antennas: after its incremental global route, the
router refused the guides of ``repair_antennas`` as congested (DRT-0352) at
both levels, and the session's work was lost. It reports them, for
sign-off's antenna check. The top runs a second round
(``make top-timing-eco2``) on the first one's result, whose new nets are
then extracted: the first round repaired them on the parasitics of the
nets they replaced, and the sorter's detours came back (run R10). Neither
level's finish stage takes the timing repair yet; both start from the route
repair's ``5_4_eco.odb`` (``scripts/take_eco.sh``). The tile's timing repair
rerouted 1,522 nets, nearly all for a pin swap or an upsized cell, their new
routes detoured in the congested track-back area, and setup went from -1.34
to -2.29 ns (run R10). The top's two rounds took setup from -9.91 to
-6.27 ns and met hold (run R11), but the second routed a wrap link through
the notch's obstructions (48 shorts with them, at x 1,757 um, y 3,250 um)
and left 80 router violations and 103 antenna nets: its global route
ignores the TopMetal1 setting of the top's own global route, and nothing
keeps a rerouted net out of the notch.

Routing tracks are set to 0.48 um in x and 0.42 um in y on Metal1 to Metal5,
which matches the site and a ninth of the row. The tile routes its signals
on Metal2 to Metal4 and keeps Metal5 for its straps, so Metal3 is its only
horizontal layer. The global router derates Metal2 by 0.60 in the tile and
0.65 at the top to leave room for pin access, Metal3 by 0.08 in the tile and
0.15 at the top, and the upper layers by 0.10 and 0.15 (runs R05, R06).
At the top the global router routes with TopMetal1 in its layer range at
no capacity, and the range returns to Metal2-Metal5 before the detailed
route: with Metal5 as its top layer the router gave Metal5 no capacity over
any macro whose obstructions reach Metal4, so no route crossed a tile or an
SRAM from west to east (run R08).
Antennas are repaired after the detailed route, with up to five rounds of
diodes. The tile's abstract carries no antenna areas, so the top places an
``sg13g2_antennanp`` beside every tile input and beside every gate that a
tile output drives before its global route. Fill uses filler cells only,
because the kit's decap cells break rule M1.b.

Tile floorplan
--------------

The tile is sized from its placed cell area, with every flop replaced by its
scan flop (``sg13g2_sdfrbpq_1``, 14.5 um\ :sup:`2` larger than
``sg13g2_dfrbpq_1``) and the tie cells of flops without a reset, at 52%
utilization because the vote logic is bound by its wires.

=====================================  ==================
Quantity                               Value
=====================================  ==================
Cells without ABC buffers (ROWS = 12)  54,564
Area to place, scan flops and ties     679,683 um\ :sup:`2`
Core at 52%                            1,307,083 um\ :sup:`2`
Core chosen                            1141.44 x 1145.34 um (303 rows)
Die                                    1161.60 x 1168.02 um
Utilization at the floorplan           52.0%
=====================================  ==================

The core is square because the tile routes its signals on Metal2 to Metal4,
with Metal3 as its only horizontal layer. On a core of 1.9 to 1, Metal3 had
no room across the selection and track-back logic and the global route did
not converge; the square core cut Metal3's demand by a quarter (run R05).
The margins between die and core (10.08 um in x, 11.34 um in y) hold the
ends of the supply straps.

The window enters on the west edge, facing the feeder. Bit 0 of
``win_hits`` is at the north end, so the window runs in phi order from
north to south like the ``seg_hits`` pins of the top.

===========  ====================================================  =======
Edge         Ports                                                 Layer
===========  ====================================================  =======
west         ``win_hits[0:42]``, ``win_valid``, ``win_layer``,     Metal3
             ``win_end``, ``win_hits[43:85]``, north to south
north        ``halo_lo_in``, ``halo_lo_out``                       Metal2
south        ``halo_hi_out``, ``halo_hi_in``                       Metal2
east         ``cand_data``, ``win_threshold``, ``trg_clk``,        Metal3
             ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
             ``scan_out``, north to south
===========  ====================================================  =======

Each row *r* has four halo pins on the north edge (``halo_lo_in[r]`` and
``halo_lo_out`` bits *r*, R+\ *r* and 2R+\ *r*) and the four pins that they
connect to on the south edge at the same x (``halo_hi_out[r]`` and the same
bits of ``halo_hi_in``). A halo link between two tiles of the column is then
a straight wire across the channel.

Tile port budgets
-----------------

Every tile port is registered on both sides of the tile's edge, so a port
path is a flop, a wire and a flop. A halo link has no register at the top,
so it runs from a flop in one tile to a flop in the next. The cycle of
8.333 ns, less the setup uncertainty of 0.25 ns, leaves 8.083 ns to share
between the driving side, the top's wire and the receiving side.

The tile keeps 40% of the period on each side of its edge and the outside
gets 60%. Every tile input and output has a delay of 0.6 x 8.333 = 5.0 ns
outside the tile (24.0 ns in shift), counted from the mean clock arrival at
the registers. Inside the tile a port then has 8.083 - 5.0 = 3.08 ns.

================================================  ==========
Part of a tile-to-tile halo link                  Budget
================================================  ==========
Driving tile, clock to output pin                 3.08 ns
Top wire and repeaters, with clock skew           1.92 ns
Receiving tile, input pin to register             3.08 ns
Total, one period less setup uncertainty          8.08 ns
================================================  ==========

The 1.92 ns of the top covers the wraparound link from tile 3 to tile 0,
which is the longest at about 3.6 mm through the east strip, and the skew
between the two tiles' registers (at most 0.5 ns next to macros). After
placement the tile used at most 1.91 ns of its 3.08 ns on an output
(``cand_data``), and the shift enable took 3.15 ns to reach its 3,269 flops
before any tree was built. Feeder and
sorter registers that face a tile pin use far less than their 5.0 ns.

Top floorplan
-------------

The die is an L, with the northeast notch left to the chip's link
serializer. The polygon itself keeps cells, pins and wires out of the notch,
and OpenROAD adds a blockage and an obstruction on every layer over it.

The tiles stand in one column in phi order, tile 0 at the north. The
channels between them are ten rows (37.8 um), the most rows within the
40 um limit, and one more channel above tile 0 carries the wraparound halo. The
feeder strip lies west of the column and the east strip, with the sorter,
between the column and the notch. The width of the column and its strips is
60% of the die, so the notch takes the other 40%.

=========================================  ======================
Quantity                                   Value
=========================================  ======================
Feeder strip                               120 um
Tile                                       1161.60 x 1168.02 um
East strip                                 399.84 um
West part of the die, 60%                  1691.04 um
Die width                                  2818.56 um
Column: 4 tiles, 4 channels                4823.28 um
South strip                                71.82 um
Die height                                 4917.78 um
Notch                                      1127.52 x 1965.60 um
Die area, less the notch                   11.64 mm\ :sup:`2`
=========================================  ======================

The top's own logic (about 440,000 um\ :sup:`2` with scan flops) is small
beside the tiles, so the strips are set by the tile column and by the wires
that leave it, not by cell area.

The six SRAMs (784.48 x 191.34 um) lie under the notch, flush with the east
edge of the core, as three pairs. The lower macro of each pair is mirrored
(MX) and the upper one upright (R0), so the pins of both, which are all on
one edge, face the 120 um gap between them. Pairs are 160 um apart. The
segment ring takes the two lower pairs and the track ring the top pair,
nearest the readout register under the notch. The stack ends about
1,050 um below the notch.

No vertical layer crosses an SRAM, so the column that the SRAMs stand in
is no place for logic that joins other logic: a wire from one gap to the
next must leave the column to the west and come back (run R08). A soft
blockage covers the whole column, from the core's south edge up to the
notch, and the rings' and the readout's logic lies west of it. After global
placement ``flow/nerite_htf/sram_pins.tcl`` puts back only what belongs at
the macros' pins, in the gap that the pins face:

==========================================  ==========================================
Cells                                       Place
==========================================  ==========================================
``capture[k]`` of each SRAM (384)           25 um from the pin edge, under or over
                                            ``A_DOUT[k]``, since the macro's
                                            clock-to-output leaves 1.5 ns of the period
Tie cells of the BIST port, bit mask and    beside their pins
delay select (1,242)
One buffer per enable, address and write    at the gap's west mouth, so that nets
data pin (456)                              shared by several SRAMs branch west of
                                            the column
==========================================  ==========================================

The SRAMs' output and functional input nets are held ``dont_touch`` from
the floorplan to the end of global placement, since timing-driven global
placement otherwise buffers them towards the registers' first places and
the buffers stay behind. The detailed placer, which does not honour soft
blockages, then legalizes the cells in the gaps.

The 48 wraparound halo links join tile 0's north edge to tile 3's south
edge. ``flow/nerite_htf/halo_wrap.tcl`` holds them untouched until global
placement and then buffers each along its path (channel above tile 0, a
lane of its own in the east strip, channel below tile 3) with buffers at
most 700 um apart, 530 in all. Left to the resizer they were buffered on
the straight line through the tiles, and their buffers stood in the
channels between the tiles, from which no route leaves north or south
(run R08).

Macros keep standard cells 2 um (tiles) and 5 um (SRAMs) away by hard
blockages, added after macro placement.

=======================  ===============================================  =======
Edge                     Ports                                            Layer
=======================  ===============================================  =======
west                     ``seg_hits[0:63]``, ``seg_valid``,               Metal3
                         ``seg_first``, ``seg_layer``,
                         ``seg_hits[64:127]``, north to south
notch, facing east       ``trk_valid``, ``trk_first``, ``trk_data``       Metal3
notch, facing north      ``ro_valid``, ``ro_ready``, ``ro_last``,         Metal2
                         ``ro_data``
south                    ``scan_in``, ``scan_out``, ``scan_en``,          Metal2
                         ``scan_mode``, resets, clocks, register port,
                         ``l1a_valid``, west to east
=======================  ===============================================  =======

Clock plan
----------

``trg_clk`` and ``cfg_clk`` enter on the south edge. The tile's clock pin is
on its east edge, next to the sorter's strip. The clock tree is built with
clusters of 8 sinks and buffers every 100 um, because the kit's Liberty
limits every net, clocks included, to a fanout of 8. Every register group
sits behind an ``htf_clock_gate``, whose test enable is ``scan_en``.

At the top the tiles' clock pins are macro sinks of the tree, and the tree
builder allows for the insertion delay that the tile's Liberty views give
(2.13 to 2.44 ns at the slow corner from the tile's tree, run R07). The
stage repairs nothing itself: its hook reads the SDC again with
``clock_tree_built`` set, so that the port budgets count from the mean
arrival at the registers, and then repairs setup and hold at both corners
with a hold margin of 0.05 ns.

The tile's views are written one corner a session (slow, typical, fast),
because with several corners loaded the fast view takes the slow corner's
clock-to-output. The boundary drivers are dropped for the views, since
``write_timing_model`` would count the clock port's driving cell into every
arc. The abstract leaves Metal5 open between the tile's straps, which are
its supply pins, so that the top can route across the tile column.

Power plan
----------

==========  ==================================  =================================
Level       Straps                              Supply pins
==========  ==================================  =================================
tile        Metal1 rails, Metal4 1.8 um at      Metal5
            50.4 um, Metal5 2.6 um at 37.8 um
top         Metal1 rails, TopMetal1 2.2 um at   TopMetal1
            37.8 um, Metal5 2.0 um at 20 um
            over each SRAM
==========  ==================================  =================================

At the top, TopMetal1 crosses the tiles' Metal5 pins and the Metal5 stripes
over the SRAMs cross their upright Metal4 pins (``VDD!``, ``VDDARRAY!``,
``VSS!``). The stripe pitch of 20 um lands on the 39 um ``VDD!`` segment in
either orientation. The top's logic has no Metal5 straps, because a
horizontal strap over a rail of the other supply blocks that rail's vias to
TopMetal1. TopMetal2 is left to the chip.

Scan
----

Every flop is replaced by its muxed-D scan flop at the floorplan, before the
power grid, because ``scan_replace`` fails on this kit once the grid exists.
The shift enable of each scan flop is tied to ``scan_en`` then. After global
placement each clock's flops are ordered row by row in alternate directions
and cut into chains of equal length. A synchronizer's second stage always
follows its first stage, so no chain carries a first stage's output
elsewhere.

==========  ======  ===================  ==========================
Level       Clock   Chains               Flops per chain
==========  ======  ===================  ==========================
tile        trg     0 to 7               408 to 409
top         trg     32 to 35             about 960
top         cfg     36                   227
==========  ======  ===================  ==========================

Checks
------

``scripts/check_floorplan.tcl`` holds a placed database to the targets
above: utilization, the free notch, the channels and the tile column, the
SRAM orientations, every pin's edge and the order of the hit map, the halo
pin alignment, scan replacement, the enable and the chain lengths, and the
routing and supply layers. ``flow/common/check_place.tcl`` reads each mode's
constraints on the placed database and fails on an object query that
matches nothing, on any finding of ``check_setup`` (an unconstrained
endpoint among them), on an illegal macro and on an unconnected supply pin.

``make ci-flow`` runs the tile through global placement and the top through
synthesis, with the tile as a black box, and then both checks and the early
sign-off run of each level.
