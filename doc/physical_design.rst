Physical design
===============

Nerite-HTF is built in two levels. The tile ``htf_tile`` is hardened once
and placed four times in ``nerite_htf``, which sees it as a macro with the
LEF and the Liberty views written from the tile's database. The flow is
OpenROAD-flow-scripts through synthesis, followed by the project's own Tcl
scripts at the floorplan, placement, clock and route hooks. The tile is
sized from its synthesized area, and the top is sized from the tile's and
the SRAM's views.

Running the flow
----------------

You build each level from the project's root:

=========================================  ==============================================
Target                                     Result
=========================================  ==============================================
``make tile-place``, ``tile-cts``          tile synthesized, placed, clock tree built
``make tile-grt``, ``tile-route``          tile routed globally, then in detail
``make tile-eco``                          route repair
``make tile-timing-eco``                   timing repair on the extracted route
``make tile-antenna-eco``                  antenna repair after the timing repair
``make tile-gds``                          tile filled, GDS written
``make tile-abstract``                     tile LEF and Liberty (slow, typical, fast)
``make top-route`` to ``top-gds``          the same for the top, against the tile's
                                           views, with a second timing repair round
                                           (``top-timing-eco2``)
``make views``                             hand-off views of both levels in
                                           ``build/handoff``, with their SHA-256
``make views-readback``                    the views placed and timed in the top and
                                           compared with flat timing
``make signoff``                           ``signoff run`` at both levels and the
                                           project's own checks
``make check-floorplan LEVEL=htf_tile``    floorplan and scan targets held
``make ci-flow``                           the continuous-integration flow below
=========================================  ==============================================

Each stage runs the flow's own steps and records the SHA-1 of its inputs
(netlist or database, settings, hook scripts and its command line) in
``build/stamps``. A stage runs again only when that sum changes, whatever
the files' dates, and a change to a level's ``config.mk`` therefore reruns
that level from synthesis. Each level runs at a fixed thread count
(``TILE_CORES`` and ``TOP_CORES``, 8 by default, and 9 and 6 for the
detailed routes, which run side by side), because the flow's results
repeat exactly only at the same count. The top is laid out against the
tile's planning views and signed off with its final views (below).
``TILE_ABSTRACT_SOURCE=4_cts`` lets it start from the tile's clock-tree
database while the tile routes.

The settings of each level are in ``flow/htf_tile/config.mk`` and
``flow/nerite_htf/config.mk``. Both synthesize hierarchically with the
area script of ABC and remove ABC's buffers at the floorplan, because the
delay script gave slower logic on this kit. Both load the slow and the fast
corner, so that repair sees both. Both keep ``sg13g2_buf_1`` out of
synthesis and every repair, because the repairs strung it into fanout
trees and chains that took up to 2.5 ns on one path (runs R13 and R18). The
hooks are:

===========================  ====================================================
Hook                         Script
===========================  ====================================================
``MAKE_TRACKS``              ``flow/common/make_tracks.tcl``
``FASTROUTE_TCL``            ``flow/LEVEL/fastroute.tcl``
``POST_FLOORPLAN_TCL``       ``flow/LEVEL/floorplan.tcl`` (scan replacement; the
                             tile then reads its SDC again, since its
                             multicycle paths name flops that the replacement
                             puts new instances in place of)
``IO_CONSTRAINTS``           ``flow/LEVEL/pins.tcl``
``MACRO_PLACEMENT_TCL``      ``flow/nerite_htf/macro_place.tcl`` (tiles and SRAMs
                             at the places of ``floorplan_plan.tcl``)
``POST_MACRO_PLACE_TCL``     ``flow/nerite_htf/macro_halo.tcl`` (keep-outs, and
                             Metal4 blocked over each tile)
``PDN_TCL``                  ``flow/LEVEL/pdn.tcl``
``POST_GLOBAL_PLACE_TCL``    ``flow/common/global_place.tcl`` (chains, port
                             buffers, report). At the top
                             ``flow/nerite_htf/global_place.tcl`` places the SRAM
                             pins' cells and the wraparound links and buffers the
                             tiles' long outputs first, then sources the common
                             script.
``POST_DETAIL_PLACE_TCL``    ``flow/common/detail_place.tcl`` (setup repair, report);
                             at the top through ``flow/nerite_htf/detail_place.tcl``,
                             which sets the top's wire estimate again first
``LAYER_PARASITICS_FILE``    ``flow/nerite_htf/set_rc.tcl`` (top only: signal
                             wires estimated at Metal4's values)
``PRE_CTS_TCL``              ``flow/nerite_htf/clock_trunk.tcl`` (top only: clock
                             trunk and taps)
``POST_CTS_TCL``             ``flow/common/post_cts.tcl`` (far leaf sinks split,
                             SDC read again, repair)
``PRE_GLOBAL_ROUTE_TCL``     ``flow/nerite_htf/route/global_route.tcl`` (top only:
                             tile antennas, Metal2 to Metal5, congestion allowed)
``PRE_FINAL_REPORT_TCL``     ``flow/nerite_htf/finish/final_report.tcl`` (top only:
                             releases the notch's obstructions, renames the
                             wraparound links' escaped names)
===========================  ====================================================

Repair after the route
----------------------

Three repair stages follow the detailed route, each in an OpenROAD session
of its own:

======================  ===================================  ==========================
Stage                   Targets                              Database written
======================  ===================================  ==========================
Route repair            ``tile-eco``, ``top-eco``            ``5_4_eco.odb``
Timing repair           ``tile-timing-eco``,                 ``5_5_timing_eco.odb``,
                        ``tile-timing-eco2``,                ``5_6_timing_eco2.odb``,
                        ``tile-timing-eco3``,                ``5_6_timing_eco3.odb``,
                        ``tile-timing-eco4``,                ``5_6_timing_eco4.odb``,
                        ``tile-timing-eco5``,                ``5_6_timing_eco5.odb``
                        ``top-timing-eco``,                  (tile), ``5_5_timing_eco.odb``,
                        ``top-timing-eco2``,                 ``5_6_timing_eco2.odb``,
                        ``top-timing-eco3``,                 ``5_8_timing_eco3.odb``,
                        ``top-timing-eco4``                  ``5_10_timing_eco4.odb`` (top)
Antenna repair          ``tile-antenna-eco``,                ``5_7_antenna_eco.odb``,
                        ``top-antenna-eco``,                 ``5_9_antenna_eco2.odb``,
                        ``top-antenna-eco2``,                ``5_11_antenna_eco3.odb``
                        ``top-antenna-eco3``
======================  ===================================  ==========================

The route repair (``flow/common/eco/route_eco.tcl``) removes the fillers,
reruns the detailed router on the routed database with a bound of 20
iterations, and then runs up to ``MAX_REPAIR_ANTENNAS_ITER_DRT`` (5) rounds
of diodes, each followed by the router, before it places the fillers again.
On the top it took the 233 violations that the bounded route left to 4
(run R09). With ``ECO_INPUT`` and ``ECO_NAME`` the same script is the
antenna stage after the timing repair.

The timing repair (``flow/common/eco/timing_eco.tcl``) extracts the routed
wires with the kit's OpenRCX rules and scales their capacitance by 1.12 for
the slow corner and 0.88 for the fast one, as sign-off does for maximum and
minimum RC. The extraction runs in a session of its own
(``flow/common/eco/extract.tcl``), because OpenRCX rewrites the wires of the
database that it extracts and the detailed router then stops on them
(DRT-1010). On the tile's route this read a worst setup slack of -1.342 ns,
452 missed endpoints, 32 slew and 26 capacitance violations, against
sign-off's -1.340 ns, 434, 32 and 25 (run R09). The stage then works in
this order:

1. It lists the routes longer than 200 um (``ECO_MAX_WIRE_LENGTH``) and
   longer than twice the span of their pins (``ECO_DETOUR_RATIO``), from
   ``report_wire_length``. A bound of 0 leaves detours alone, as the tile
   does.
2. It closes the notch to the global router on all layers. Where the level
   holds macros, the incremental route also takes one layer above the top
   routing layer at no capacity, so that the top layer keeps its tracks over
   them.
3. It runs ``repair_design``, with slew and capacitance margins of
   ``ECO_DESIGN_MARGIN`` percent, and then ``repair_design
   -max_wire_length 200`` on the listed routes alone, with all other nets
   held. Without this step a detour keeps its slew, because
   ``repair_design`` measures a net by the Steiner length of its placed
   pins (RSZ-0075).
4. It repairs setup with no margin (``ECO_SETUP_MARGIN`` 0.0) and with
   ``-skip_pin_swap``, ``-skip_gate_cloning`` and ``-skip_buffer_removal``,
   and hold with a margin of 0.05 ns.
5. It places the new and resized cells, with the other cells locked.
6. It removes the wire of each net on which a pin has changed or its shape
   has moved, brings the global route up to date for those nets, and routes
   them among the routes that stand. A cell that is upsized in place keeps
   its routes where the new cell's pins lie over the old ones.
7. It reports the antennas for the antenna stage, places the fillers and
   extracts again to report the slack after the repair.

The steps answer the faults of the first version. That version rerouted
1,522 nets of the tile, nearly all for a pin swap or an upsized cell. Their
new routes detoured in the congested track-back area, and setup went from
-1.34 to -2.29 ns (run R10). At the top its second round routed a wrap
link through the notch's obstructions (48 shorts at x 1,757 um, y 3,250 um)
and left 80 router violations and 103 antenna nets (run R11). Its antenna
round had the guides of ``repair_antennas`` refused as congested (DRT-0352)
at both levels, which lost the session's work, so antennas are now repaired
in the next stage. Each level adds edits in ``flow/LEVEL/eco``:

=================================================  ===========================================
Script                                             Edits
=================================================  ===========================================
``flow/htf_tile/eco/timing_eco_pre.tcl``           before the repair: a buffer at each input
                                                   port that drives logic directly (databases
                                                   placed before the port buffers of the
                                                   placement hook), and a buffer at the far
                                                   end of each clock leaf whose register pins
                                                   are over 0.2 ns of slew at the slow corner
                                                   (trees built without ``CTS_LEAF_SPAN``)
``flow/nerite_htf/eco/timing_eco_post.tcl``        after the repair: a diode beside each new
                                                   gate that a tile output drives, and beside
                                                   each tile input whose net lost its diode
=================================================  ===========================================

On the tile, ``timing_eco_pre.tcl`` also puts a buffer beside every output
port that a register drives (the chains' ``scan_out`` ports) and keeps
``sg13g2_buf_1`` out of the repair. The tile's stage runs in three rounds,
each on the extraction of the one before, without the detour bound, and
the last with a 10% margin for the reroute (run R13):

======================  ==========  ========  ==========  ======  ===========
Database                Setup (ns)  TNS (ns)  Endpoints   Hold    Slew / cap
======================  ==========  ========  ==========  ======  ===========
Route repair (R12)      -0.937      -41.6     231         -0.025  2 / 4
Round 1, detour bound   -1.307      -60.2     151         0.051   0 / 3
Round 1                 -0.519      -21.6     123         0.051   6 / 3
Round 2                 -0.442      -6.8      33          0.051   0 / 1
Round 3                 -0.441      -6.7      27          0.051   0 / 0
======================  ==========  ========  ==========  ======  ===========

The detour bound strung six ``sg13g2_buf_1`` cells (2.9 ns) on one path
from the cluster unit into selection, and that round is not taken.

The three rounds resized only 5 cells on the last paths: on a routed
database the resizer finds no estimated parasitics (EST-0027), so every
buffering move fails (RSZ-0075), and the paths run through cells that the
library makes in one size only (``nand3``, ``nand3b``, ``nand4``,
``o21ai``, ``a22oi``, ``a221oi``, ``xor2``, ``xnor2``). A fourth round
sources ``flow/common/eco/path_buffer.tcl`` first: each stage of a path
below ``ECO_PATH_SLACK`` (0.05 ns) whose own delay is over 0.25 ns with an
output slew over 0.20 ns gets an ``sg13g2_buf_4`` beside it to drive its
net, or, when it is a buffer itself, one size more. The round then places,
routes and extracts as the others do (run R14):

======================  ==========  ========  ==========  ======  ===========
Database                Setup (ns)  TNS (ns)  Endpoints   Hold    Slew / cap
======================  ==========  ========  ==========  ======  ===========
Round 4 (taken)         -0.249      -6.0      60          0.051   0 / 0
Round 5 on round 4      -0.553      -5.4      12          0.051   0 / 0
Round 4, bound 0.3 ns   -2.256      -123.3    258         0.047   2 / 1
======================  ==========  ========  ==========  ======  ===========

A fifth round, ``tile-timing-eco5``, moves clocks instead
(``flow/htf_tile/eco/useful_skew.tcl``): the last misses ran from the ten
token flops into the cluster's column results and from there into
selection, and the token flops had 5.19 ns of setup to spare on their
inputs. The token flops take their clock from higher up the tree and the
three batch clock gates by less, through new ``sg13g2_buf_8`` cells. On
its own extraction it read -0.120 ns (18 endpoints), and signed off at
-0.125 ns, but the command counts every register of the tile's clock port
in the port skew: the token flops, 0.448 ns before the mean, broke the
limit of 0.3 ns, and one token flop's clock slew read 158.7 ps against
150 (run R15). It stays out of the chain.

Since run R21 the tile's chain leaves the first round out: the second
round starts from the route repair (``TILE_ECO2_FROM``). The first round
lost in R19, R20 and R21 (-0.487 to -0.610, -0.597 to -0.805 and -0.399
to -0.728 ns). In R21 the second round from the route repair lost the
same, which places the cause in the slew and fanout repair that both run
first: it buffers the nets that the route repair's antenna diodes took
over the library's fanout limit of 8, with ``sg13g2_buf_2`` cells sized
before their nets are routed. The third and fourth rounds then took R21
to -0.188 and -0.052 ns. The tree's and global route's repairs aim 0.3 ns
above the limit (``SETUP_SLACK_MARGIN``) and repair slew and capacitance
against 40% and 50% of the library's limits (``SLEW_MARGIN``,
``CAP_MARGIN``), since the route adds 0.4 to 0.6 ns to the global route's
worst path (R19 to R21).

Two rounds follow the antenna repair after round 4, each with its own
antenna repair. The clock round (``make tile-clock-eco``,
``eco/clock_fanout.tcl``) gives every clock buffer that drives more than 8
sinks a copy beside it, which takes the half of the sinks on the far side,
and routes both nets of each violation that the last router left again
with new guides (``eco/reroute_shorts.tcl``). A clock net among them loses
the tree's non-default rule first: under it, a trunk net of the cluster's
batch-0 clock kept a Metal2 short with the selection cells below it
through every reroute, and without it the router ended clean (run R25).
The round repairs nothing. The repair round after it (``make
tile-clock-repair``) repairs as round 4 does, since the copies bring
selection's rank registers their clock earlier: R25's sign-off of the
clock round missed setup by 0.006 ns into ``u_select/taken[6]``. The
tile's finish starts from the repair round's antenna repair
(``5_11_antenna_eco3``).

The rounds that earlier layouts needed stay in ``flow/htf_tile/eco`` but
are no longer targets: the fifth round with useful skew
(``useful_skew.tcl``, ``timing_eco5_pre.tcl``, run R15) and the sixth and
seventh rounds for the port skew of R22's layout (``port_skew.tcl``,
``port_skew_far.tcl``). They run from the Makefile of commit ``a802253``
(``make tile-timing-eco5``, ``make tile-skew-eco``, ``make
tile-skew-eco2``). On R24's layout the sixth and seventh took setup to
-0.342 and -0.940 ns.

The top is laid out against the tile's views from the antenna repair
after round 4 (``TILE_PLAN_FROM``), which ``make tile-plan-views``
finishes and writes in ``results/ihp-sg13g2/htf_tile/plan``, so that the
top does not wait for the tile's last rounds. The top's GDS merges the
final tile, and its sign-off, flat timing, power and hand-off views read
the final tile's views. In R25 the final views differ from the planning
views by up to 0.071 ns at the slow corner, on the setup and hold arcs of
``halo_hi_in[15]`` and the clock-to-output arc of ``cand_data[179]``.

The top's rounds add two edits of their own. ``eco/timing_eco_early.tcl``
removes the tree stage's chains of three or more ``sg13g2_buf_1`` rebuffer
cells before the incremental global route starts (removed after it, the
merge of their nets stopped it, GRT-0703) and takes the wires off the nets
that remain. ``eco/timing_eco_pre.tcl`` reads the router's report of the
database it starts from, takes the wires off the nets of its shorts and
marks them for the incremental global route, and then buffers weak
drivers as on the tile, on recovery paths too, which the repair itself
leaves alone: in R23 the first round's slew and fanout repair hung two
levels of ``sg13g2_buf_2`` on the trigger reset's tree (recovery -1.470 ns
into a tile control), and the second round's path buffering made 19 of
the tree's buffers larger (no endpoint below zero). The top's rounds leave detours alone too: the
detour bound strung ``sg13g2_buf_2`` chains on the reset tree and took
setup from -4.06 to -6.33 ns on R13's floorplan (run R14). On the
floorplan with clear channels, one round took setup from -1.948 to
-0.965 ns and hold from -1.975 to -0.143 ns on its own extraction, but
its 2,831 rerouted nets met in the channel between tiles 2 and 3: its
router ended with 124 violations after 20 iterations, and the antenna
repair's session with 186 Metal5 shorts there, so the round is not taken.
``make top-short-eco`` (``ECO_REPAIR=0``, ``eco/reroute_shorts.tcl``) only
routes again the nets of the route repair's shorts with new guides: on
R15's route repair it took one short to 10 in the same channel, 8 of them
on one long net, and is not taken either. On R16's layout, whose global
route had no overflow, both rounds rerouted without a router violation:
the first took setup from -1.055 to -1.167 ns but from 80 missing
endpoints to 32, and the second, at the global route's fanout buffers
(``sg13g2_buf_2`` driving 0.3 pF each) on the feeder's paths, to +0.055 ns
with hold met, on its own extraction. The antenna repair then follows
the second round (``TOP_ANTENNA_FROM``), and R16's finish started from
that antenna repair's ``5_7_antenna_eco.odb`` (``scripts/take_eco.sh``).
A third round with a 0.2 ns setup margin and its own antenna repair
(``make top-timing-eco3``, ``make top-antenna-eco2``) follows it. The
finish stage takes the database that ``TOP_FINISH_FROM`` names:
``5_17_antenna_eco6``, after the seventh round, by default since R25;
``5_13_antenna_eco4``, after the fifth;
``5_4_eco`` the route repair, ``5_5_short_eco`` the reroute of the shorts,
``5_7_antenna_eco``, ``5_9_antenna_eco2`` and ``5_11_antenna_eco3`` the
antenna repair after the second, third and fourth rounds.

A fourth round (``make top-timing-eco4``, ``make top-antenna-eco3``,
``TOP_FINISH_FROM=5_11_antenna_eco3``) starts from the third round's antenna
repair and makes the edits that no repair can:

- **The constraints' reference register.** The functional SDC refers its
  port delays to the register at the mean clock arrival, picked when the
  SDC is read (``at_mean_arrival``). A round that read the SDC written at
  the global route would refer them to a register that stood 0.19 ns
  before the one that sign-off picks once the clock is routed (run R16).
  With ``ECO_ROUTED_SDC=1`` the round extracts first, reads the flow's SDC
  in a session of its own on the routed database with the slow corner
  alone (``flow/common/eco/reference_sdc.tcl``), and loads the SDC that
  this session writes, with the register that it picked. OpenSTA cannot
  replace an input delay that has a reference pin, so the repair's own
  session does not read the SDC twice.
- **The clock at the ports.** Sign-off holds each register on a path from
  or to a port, the scan chains' ends among them, within 0.5 ns of the mean
  arrival of all the clock's registers. ``eco/clock_eco_r25.tcl``, with the
  procedures of ``eco/clock_edit.tcl``, puts one ``sg13g2_buf_2`` ahead of
  the sorter's ``trk_control`` and ``trk_data`` gates, whose port
  registers stood 0.40 to 0.46 ns before the mean on the third round of
  run R25, and chains ``sg13g2_buf_8`` cells up the tiles' ``scan_mode``
  pins. The drivers over the fanout limit and the SRAM pins over the slew
  limit are found by the timer in the round's own session
  (``report_check_types -violators``), not named: each such driver gets a
  copy beside it that takes half its sinks, and each such SRAM pin a
  stronger driver or an ``sg13g2_buf_16`` after it. In R25 it split ten
  drivers (merge_01's beat-0 gate buffer with 16 sinks, the ring taps,
  four trunk buffers and two fanout buffers of the repair); the SRAM pins'
  slew was within the limit once the splits were in.
- **The tiles' views.** They read the paths from the top into a tile more
  optimistically than flat timing does (up to 0.41 ns on R17's views,
  ``make views-readback``), since the tile's Liberty view carries no
  derate on the tile's own tree and input paths.
  ``eco/tile_view_margin.tcl`` gives the repair, and only the repair, a
  setup uncertainty of 0.70 ns at the tiles' clock pins, the clock's
  0.25 ns and 0.45 ns more.

The fourth round only routes its edits (``ECO_REPAIR=0``). The edited nets
keep the parasitics of their old sinks, and new nets have none, until they
are routed and extracted: a version that repaired in the same session
inserted 421 hold buffers, one of 1.18 ns on ``ro_ready``, and ended at
-0.947 ns (run R23).

The repair's buffering fails on routed nets (RSZ-0075).
``TOP_ECO4_REPEAT=1`` (``flow/common/eco/path_repeater.tcl``) puts a
repeater halfway along each long wire of a missing path; on R17's layout
the wires into tile 0 crossed tiles 1 and 2, so the repeaters stood at the
tiles' edges and the path lost 0.09 ns. It is left out.

A fifth round (``make top-timing-eco5``, ``make top-antenna-eco4``) repairs
on the fourth round's extracted routes, with the routed SDC and the view
margin, and one edit of its own (``flow/common/eco/hold_cells.tcl``): each
delay cell on a path below 0.15 ns becomes an ``sg13g2_buf_4`` in place,
and goes back if hold through it then falls below 0.15 ns at either
corner, since an earlier hold repair may have put it on a path whose
clocks have moved since. In R25 it made the one such cell a buffer,
inserted 4 hold buffers, made the two split copies of the repair's fanout
buffers ``sg13g2_buf_4`` and ended at setup +0.037 ns and hold +0.052 ns
on its own extraction.

A sixth round (``make top-timing-eco6``, ``make top-antenna-eco5``) makes
the edits that R25's sign-off of the fifth round called for, with the
procedures of ``eco/clock_edit.tcl`` (``eco/skew_eco_r25.tcl``, which
names R25's cells). That sign-off read the port skew at 0.723 ns against
0.5, about a mean of 4.766 ns over all ``trg_clk`` registers: the
figures behind the fourth round's edits had read the port registers
against their own mean, 0.2 ns later, and had left the scan chain ends
out. The round delays the feeder's three early subtrees by
three, two and one ``sg13g2_buf_2``, and the sorter's ``trk_control``
gate by one more; it lifts two scan chain ends of ``u_seg_ring``'s
``read_data`` three levels up their tree and the readout's output gate
onto the tap above its retap buffer. The fourth round's copy of
``clock_retap_3`` stood beside it and drove 0.33 pF of wire 0.6 mm up to
bank 1's SRAMs (A_CLK slew 0.79 ns against 0.60); it becomes an
``sg13g2_buf_16``, and a new ``sg13g2_buf_16`` among the bank's SRAM and
capture-gate clock pins drives them. Two flops over their capacitance
limit become ``sg13g2_sdfrbpq_2`` and a hold cell gets a buffer after it.
The round routes the edits and repairs nothing; on its own extraction
every port register stood within 0.40 ns of the mean. The seventh round
(``make top-timing-eco7``, ``make top-antenna-eco6``) repairs as the
fifth does, with the tiles' view margin raised to 0.55 ns
(``eco/tile_view_margin_r25.tcl``): on the fifth round's views the worst
path from the top into a tile, from the feeder's ``input_hits[108]``
through tile control 0 into tile 0's ``beat_end``, read +0.533 ns in the
views and +0.004 ns in flat timing, and the sixth round delays its launch
clock.

Edits written for earlier layouts stay in the tree outside the chain:
those of R17's fourth round, for R16's layout (``eco/clock_eco.tcl``), run
at commit ``0e7071d``, and those of R23's fourth round, which name R23's
cells (``eco/clock_eco_r23.tcl``), run at commit ``a802253``, each with
``make top-timing-eco4``.

The flow's SPEF reader drops the parasitics of the 100 nets of the tree's
delay chains, whose names are also instance names (STA-1652 on their
internal nodes), so a round reads those nets as ideal. They are short,
except where an edit joins a far cell to one: a first version of the
fourth round placed the copy of ``clock_tap_rings_1`` among its sinks,
0.45 mm from the chain's last ``sg13g2_buf_2``, and sign-off read the tap
0.28 ns later than the round did (hold -0.250 ns at the slow corner). The
copies now stand beside their drivers.

Routing layers
--------------

Routing tracks are set to 0.48 um in x and 0.42 um in y on Metal1 to Metal5,
which matches the site and a ninth of the row. The tile routes its signals
on Metal2 to Metal4 and keeps Metal5 for its straps, so Metal3 is its only
horizontal layer. The global router derates Metal2 by 0.60 in the tile and
0.65 at the top to leave room for pin access, Metal3 by 0.08 in the tile and
0.15 at the top, and the upper layers by 0.10 and 0.15 (runs R05, R06).
Derating of 0.65, 0.15 and 0.15 was tried in the tile on the R11 database
and left 16 overflows after 30 and 30 congestion iterations (GRT-0115),
while the present settings reach none after 12. The tile keeps its
settings.

The top routes its signals on Metal2 to Metal5 at every stage. When a macro
has an obstruction on the layer just below the top routing layer, the global
router copies it onto the top layer. The tile's Metal4 obstruction therefore
removed all Metal5 tracks over the tiles (runs R06, R08). The top now
reads a copy of the tile's LEF without the Metal4 obstruction
(``htf_tile_route.lef``, written by ``flow/nerite_htf/tile_route_lef.tcl``),
and ``macro_halo.tcl`` blocks Metal4 over each tile with an obstruction of
the top's own. The hand-off LEF keeps the full obstruction. This replaces
the former setting that routed globally with TopMetal1 in the range at no
capacity and set the range back afterwards (``global_route_done.tcl``, now
deleted). That setting avoided the copy but still halved Metal5 over the
tiles. The global router counts these Metal5 resources on the R10 top
database:

===============================================  =================
Tile view and layer range                        Metal5 resources
===============================================  =================
Tile LEF as written, Metal2 to Metal5            1,659,224
Tile LEF as written, Metal2 to TopMetal1         2,375,699
Route copy and top's Metal4 obstruction,         3,184,806
Metal2 to Metal5
No obstruction, straps as points (upper bound)   3,407,046
===============================================  =================

The global route of the R10 top database with 20 congestion iterations
changed as follows:

===============================  ====================  ===================
Figure                           TopMetal1 setting     Route copy
===============================  ====================  ===================
Total overflow                   1,594                 751
Overflow over the tiles          94                    56
Overflow in the east strip       90                    20
Overflow in the feeder strip     613                   380
Overflow spilling into the       795                   295
notch
Metal5 demand                    223,873               234,003
Wire length                      9,596,599 um          9,373,975 um
===============================  ====================  ===================

The 751 remaining overflows are 331 on Metal2, 114 on Metal3, 279 on Metal4
and 27 on Metal5.

Antennas are repaired after the detailed route, with up to five rounds of
diodes. Before its global route the top places an ``sg13g2_antennanp``
beside every tile input and beside every gate that a tile output drives
(``flow/nerite_htf/tile_antennas.tcl``). The tile's LEF now carries the
antenna areas of its pins as well (see Timing views and abstracts), and the
top's antenna check therefore also counts the gates inside the tile. Fill
uses filler cells only, because the kit's decap cells break rule M1.b.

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
not converge. The square core cut Metal3's demand by a quarter (run R05).
The margins between die and core (10.08 um in x, 11.34 um in y) hold the
ends of the supply straps.

Tile pins
~~~~~~~~~

``flow/htf_tile/pins.tcl`` finds the ports by query, for any port width,
and reads ``ROWS`` from ``rtl/htf_tile.v``. The window enters on the west
edge, facing the feeder, in phi order from north to south like the
``seg_hits`` pins of the top. The candidates leave over the middle half of
the east edge (y 292 to 876 um), with the clock, reset, threshold and scan
pins between their two halves.

===========  ====================================================  =======
Edge         Ports, north to south or west to east                 Layer
===========  ====================================================  =======
west         first half of ``win_hits``, ``win_valid``,            Metal3
             ``win_layer``, ``win_end``, second half of
             ``win_hits``
north        ``halo_lo_in``, ``halo_lo_out``, row by row           Metal2
south        ``halo_hi_out``, ``halo_hi_in``, row by row           Metal2
east         first half of ``cand_data``, ``trg_clk``, ``rst_n``,  Metal3
             ``win_threshold``, ``scan_en``, ``scan_mode``,
             ``scan_in``, ``scan_out``, second half of
             ``cand_data``
===========  ====================================================  =======

A tile's ``halo_lo_in`` comes from its northern neighbour's
``halo_hi_out`` and its ``halo_lo_out`` goes to that neighbour's
``halo_hi_in``, bit for bit. Each bit of a north bus is placed at the same x
as the same bit of its south partner, and each halo link is a straight wire
across the channel. The pins of one row (every column, both directions)
stand together, and the halo pins keep 120 um clear of each corner. The
script stops if a pair of halo buses differs in width or is not a whole
number of columns of ``ROWS`` bits.

The pins moved because run R11 left 146 router violations and 49 shorts in
the tile's northeast corner (x 1,080 to 1,160 um, y 940 to 1,120 um), where
selection and track-back met the east pins. A trial on the R11 tile
database gave:

=================================================  ===================  ===================
Figure                                             Former pins          Present pins
=================================================  ===================  ===================
Setup after detailed placement, before repair      -1.478 / -91.5 ns    -0.807 / -27.1 ns
(WNS / TNS)
Setup after the tree and its repair (WNS / TNS)    -0.133 / -1.207 ns   -0.075 / -0.619 ns
Hold buffers                                       150                  163
Overflowing gcells in the northeast corner         52, 16, 4            0
(x from 1,000 um, y from 850 um) at global-route
iterations 5, 10 and 15
=================================================  ===================  ===================

The flow buffers the ports before placement, and the scan chains are
stitched afterwards. Each ``scan_in`` port and ``rst_n`` therefore drove
logic across the block without a buffer (run R11). After stitching,
``flow/common/global_place.tcl`` places an ``sg13g2_buf_4`` just inside the
core beside each non-clock input port whose net reaches anything other than
a buffer (9 ports on the R11 tile netlist). It estimates the parasitics
first, because ``insert_buffer`` refuses parasitics from before the
stitching (EST-0104). The top runs the same script.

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
before any tree was built. Feeder and sorter registers that face a tile pin
use far less than their 5.0 ns.

Tile timing exceptions
----------------------

The tile has two sets of multicycle paths, each with hold kept on the
launch edge (``htf_tile.func.sdc``). The cluster unit's first two batches
have three and two cycles into selection's rank registers, and track-back's
token copies have two cycles into its early offset registers. The
specification's selection and track-back sections give the reasons, and an
assertion in the RTL checks each. ``make flat-timing`` sets the same paths
on every tile copy of the flat netlist.

Top floorplan
-------------

The die is an L, with the northeast notch left to the chip's link
serializer. The polygon itself keeps cells, pins and wires out of the notch,
and OpenROAD adds a blockage and an obstruction on every layer over it.

The tiles stand in one column in phi order, tile 0 at the north. The
channels between them are ten rows (37.8 um), the most rows within the
40 um limit. A north strip above tile 0 carries the wraparound links to its
north-edge halo pins (Design review, DR-27). The feeder strip lies west of
the column, and the east strip, with the clock trunk, lies between the
column and the notch. The sorter's stages stand in the open area under the
notch, between the east strip's lower part and the top of the SRAM stack.
The west part of the die is 60% of its width, so the notch takes the other
40%.

``flow/nerite_htf/floorplan_plan.tcl`` derives the die, the core, the strips
and the tile positions from the tile's and the SRAM's LEFs.
``flow/nerite_htf/config.mk`` takes ``DIE_AREA`` and ``CORE_AREA`` from it
(``tclsh floorplan_plan.tcl die|core TILE_LEF SRAM_LEF``), and
``macro_place.tcl`` computes the sizes again and stops if the database's die
width or notch disagrees with them. The plan also stops if the notch is
narrower than an SRAM with its margins. With the R13 tile view it gives:

=========================================  ======================
Quantity                                   Value
=========================================  ======================
Die-to-core margins, x and y               9.60 um, 11.34 um
Feeder strip                               195.36 um
Tile                                       1161.60 x 1168.02 um
East strip                                 376.32 um
Inner corner of the notch, x               1752.48 um
Die width                                  2920.80 um
Column: 4 tiles, 3 channels, north strip   4823.28 um
South strip                                71.82 um
Die height                                 4917.78 um
Inner corner of the notch, y               2952.18 um
Notch                                      1168.32 x 1965.60 um
Die area, less the notch                   12.07 mm\ :sup:`2`
=========================================  ======================

The inner corner's x is the sum of the west margin, the feeder strip, the
tile, the east strip and the east margin. The die width is that x divided
by 0.6, rounded up to the 0.48 um site. The die height is the column, the
south strip and both margins, and the notch's lower edge lies at 60% of it,
rounded to whole rows. The first pass's fixed outline was 2818.56 um wide,
with a 399.84 um east strip, and R12's plan, which counted two whole
vertical layers and no track pins, gave 2453.76 um with a 171.36 um east
strip, whose global route did not converge.

Strips
~~~~~~

Each strip is as wide as the wires that run along it require (Design
review, DR-26). The through wires may take half of a strip's vertical
tracks. A strip has Metal4 and a third of Metal2 for them (1.33 layers at
0.48 um), because the rows' pins and rails take the rest of Metal2: the
global router derated Metal2 by 68% at the top (run R13). At each
horizontal cut of the east strip the plan counts:

* the candidate buses (``cand_data``) that pass the cut on their way to
  the sorter's stages under the notch: at the notch's corner, which lies
  beside tile 1's candidate pins, all of tile 0's bus and about half of
  tile 1's,
* the wraparound links (the halo pins on tile 0's north edge) at every cut,
* the control pins on each tile's east edge other than ``trg_clk``
  (threshold, reset and scan), fed from the south strip, and the cut below
  the *n*-th tile carries *n* sets,
* the track pins on the notch's west edge (``trk_valid``, ``trk_first``,
  ``trk_data``, 66 wires from the sorter under the notch), all of them at
  the notch's corner and half at the cut between tiles 0 and 1,
* three tracks for the clock trunk, which is routed at double width and
  spacing.

The west strip carries the tiles' windows from the feeder's input
registers, which stand at their ``seg_*`` pins. Each window reaches 27
columns past the tile's own 32 on either side, so at every tile edge about
half of each tile's 54 outer bits cross it, and tile 0's wrapped bits run
the whole height. Each root gate's enable gathers the tile's whole window
along the strip as well, so the plan counts those wires twice. The north
strip carries the wraparound links on Metal3 and Metal5 at 0.42 um with the
same share, and it is at least one channel wide, rounded up to whole rows.

==============================================  ==============
Wires and sizes (R13 tile view)                 Value
==============================================  ==============
Candidate bits per tile                         240
Window bits per tile                            86
Wraparound links                                48
Control pins per tile                           22
Track pins                                      66
Clock trunk tracks                              3
East strip, cut at the notch's corner           521
East strip, cut between tiles 0 and 1           346
East strip, cut between tiles 2 and 3           357
East strip, vertical tracks                     1,042
East strip                                      376.32 um
West strip, wires at a tile edge                270
West strip                                      195.36 um
North strip                                     37.80 um
==============================================  ==============

Regions
~~~~~~~

``flow/nerite_htf/placement_regions.tcl`` plans a region for the feeder
and one for each tile's control (``u_tile_control``) in the west strip,
each control beside its own tile, and one for each of the sorter's stages
(``sorter_stages.tcl``: ``u_sorter/u_merge_01``, ``u_sorter/u_merge_23``,
``u_sorter/u_merge_final``) in the open area under the notch. A stage's
region is 800 um wide from the tile column's east edge and sized for 28%
utilization. It is centred on the mean height of its anchor's candidate
pins (tile 1's for ``u_merge_01``, tile 2's for ``u_merge_23``, midway
between those for the final merge), clipped to the area between the notch
and the SRAM stack, and the regions are stacked from the notch down
without overlap.

The global placer diverges on this netlist when it is given regions
(GPL-0304 at its first iteration, with a target density of zero reported
for every region). The plan therefore records the regions on the block
(a string property), and a stage's region is a soft blockage during global
placement, which keeps other logic out of it. After global placement the
hook (``flow/nerite_htf/global_place.tcl``) moves each group's cells into
its region, keeping their order in x and in y and spreading their ranks
evenly over it. Moved by position instead, the cells kept the clusters that
global placement had formed along the blockage's edges, up to 106% dense
in 100 um bins. The hook then puts the registers behind every ``seg_*`` port
at their pins, before the scan chains are stitched by location.

SRAMs and wraparound links
~~~~~~~~~~~~~~~~~~~~~~~~~~

The six SRAMs (784.48 x 191.34 um) lie under the notch, flush with the east
edge of the core, as three pairs. The lower macro of each pair is mirrored
(MX) and the upper one upright (R0), so the pins of both, which are all on
one edge, face the 120 um gap between them. Pairs are 160 um apart. The
segment ring takes the two lower pairs and the track ring the top pair,
nearest the readout register under the notch. The stack ends about
1,050 um below the notch.

No vertical layer crosses an SRAM, so the column that the SRAMs stand in
is no place for logic that joins other logic. A wire from one gap to the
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

The wraparound halo links join tile 0's north edge to tile 3's south edge.
``flow/nerite_htf/halo_wrap.tcl`` holds them untouched until global
placement and then buffers each along its path (north strip, a lane of its
own across the east strip, channel below tile 3) with buffers at most
700 um apart (530 buffers in run R08). Left to the resizer they were
buffered on the straight line through the tiles, and their buffers stood in
the channels between the tiles, from which no route leaves north or south
(run R08).

Macros keep standard cells 2 um (tiles) and 5 um (SRAMs) away by hard
blockages, added after macro placement.

The channels between vertically adjacent tiles carry routes only. The
placer had filled them with 193, 129 and 33 cells of the segment ring, the
feeder and the readout, from south to north (R13, after the tree), whose
nets could leave a channel only over a tile, where Metal4 is blocked: the
global route overflowed there, and the detailed route left Metal5 shorts
across tile 3's first VSS strap, on guides that took Metal4 down over the
tile's edge. ``macro_halo.tcl`` puts a soft blockage over each channel, so
that global placement keeps logic out while a repair buffer on a long wire
across a channel may stand there; with a hard blockage the detailed placer
found no site within reach for three of them (DPL-0036). With it, and
with ``sg13g2_buf_1`` kept out of synthesis and every repair, the global
route ended with no overflow and the detailed route with one short (run
R14).

The repair's buffers came back in R15, when the tree stage repaired slew
with a 50% margin: 1,466 buffers, many of them strung along the long wires
from the feeder to the segment ring's registers, and 208 cells in the
channel between tiles 2 and 3 after the global route, which overflowed
there by 28 and left one Metal5 short after the route repair. The cause
was the platform's estimate of signal wires at 2.07 ohm/um, correlated on
small designs that route on Metal2 and Metal3, where the top's long wires
run on Metal4 and Metal5 at 0.63 and 0.68 ohm/um. The top now estimates
signal wires at Metal4's values in every stage before routing
(``flow/nerite_htf/set_rc.tcl``, ``LAYER_PARASITICS_FILE``, read again after
the flow's detailed placement, ``flow/nerite_htf/detail_place.tcl``): the
tree stage's repair inserted 346 buffers, the channel held 56 cells after
placement, and the global route ended with no overflow (run R16).
Blocking two rows along each tile's edge in the channels
(``CHANNEL_EDGE_ROWS=2``) gave no overflow either, with setup at the global
route -1.010 ns against -0.649 ns, and is left out.

Each tile output whose farthest load lies more than 250 um away is
buffered at its pin, 3 um outside the tile's edge, after global placement
and before the resizer (``flow/nerite_htf/tile_outputs.tcl``, 911 outputs,
``sg13g2_buf_8``): the tile's view gave 3.68 ns from its clock pin to
``cand_data[16]`` with 151 fF of wire on it, and 2.88 ns at 10 fF (R15).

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
on its east edge, between the halves of its candidate pins. Every register
group sits behind an ``htf_clock_gate``, whose test enable is ``scan_en``.
The flow's own repair at the tree stage is skipped. The stage's hook reads
the SDC again with ``clock_tree_built`` set, so that the port budgets count
from the mean arrival at the registers, and then repairs setup and hold at
both corners with a hold margin of 0.05 ns.

Tile tree
~~~~~~~~~

The tile's tree is built with clusters of 8 sinks and buffers every 100 um,
because the kit's Liberty limits every net, clocks included, to a fanout of
8. The tree builder put registers from both ends of the tile on one leaf
(``clknet_leaf_29``, of ``cand_clk``, an ``sg13g2_buf_16`` with 8 sinks
spread over 1,016 um, and a ``halo_clk`` branch with 6 sinks over 1,096 um),
and sign-off read 372 ps of clock slew at the typical corner on 10 register
pins (run R11). Sign-off allows 150 ps. Where ``CTS_LEAF_SPAN`` is set (250
um in the tile, not at the top), ``flow/common/post_cts.tcl`` now groups
each leaf's sinks within that distance of one another, and each group
farther than that from the leaf's driver gets an ``sg13g2_buf_8`` at its
centre. A trial on the R11 tile database split 33 groups:

==========================================  ==========  ==========
Clock pins at the typical corner            Before      After
==========================================  ==========  ==========
Worst slew after the tree                   0.296 ns    0.061 ns
Pins over 150 ps                            35          0
==========================================  ==========  ==========

Top trunk
~~~~~~~~~

``flow/nerite_htf/clock_trunk.tcl`` runs before the tree builder at the
top. It finds the trunk's pins by query and builds a chain of
``sg13g2_buf_16`` from the south clock pin along the south strip and north
up the east strip, 15 um east of the tile column, one every 800 um. Each
tap is an ``sg13g2_buf_8`` that hangs on the trunk's wire between two
buffers, since a buffer at every tap cost about 0.15 ns a stage and put
tile 0's pin at 4.3 ns (run R13). The taps are:

* one per tile at its clock pin, feeding the tile through its root gate
  and an ``sg13g2_buf_16`` that drives the tile's pin: the gate is the
  library's only clock gate, ``sg13g2_slgcp_1``, and alone it took 0.81 ns
  at 0.94 ns of slew into the pin's 150 fF (run R14),
* one per group of top registers: the feeder, the rings and the readout,
  each sorter stage of ``sorter_stages.tcl``, and the south strip, which
  takes all remaining sinks of ``trg_clk`` (the tile controls among them).

A group whose registers span more than 1,300 um in y is split into bands
with a tap each, because one tap for the feeder's registers, which run the
whole west strip, grew a tree of 20 buffers in series. A band's tap stands
at the trunk point nearest the centre of its sinks, at their own height for
the west strip, and cells of the south strip take theirs from its run. The
tree builder then works only below the taps, on the gated clocks and on
``cfg_clk`` (``-clk_nets``). Without that list it buffers the trunk again,
and a gated net left out of the list gets no tree.

Balance against the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~

Every top register either faces a tile or shares a pipeline with one that
does. The feeder's input register is both the ``seg_*`` port register and
the register that drives the tiles' window pins, and the root gates'
enables come from it. R12's trial, which matched only the facing registers
to the tiles, broke the port registers' skew (3.82 ns) for that reason.
``flow/nerite_htf/clock_balance.tcl`` (the tree stage's ``POST_CTS_TCL``)
therefore brings every top register to the latency of the tiles'
registers, on placement parasitics at the slow corner, before the setup
and hold repair. It estimates clock wires at Metal4's resistance and
capacitance, since the routed trunk and taps run on Metal3 and Metal4 and
the platform's clock wire estimate (2.5 ohm/um) put the trunk's third stage
at 1.37 ns where sign-off read 0.78 ns (run R14, port skew 1.169 ns):

1. Delay cells (``sg13g2_dlygate4sd3_1``, then ``sg13g2_buf_2`` to trim)
   go in front of each tile's tap until its clock pin is within 0.05 ns of
   the latest one.
2. The registers' latency is that pin latency plus the mean of the tile
   view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
3. Each group's tap is delayed until the mean arrival at its ungated
   registers is within 0.05 ns of that latency. A copy of the tap's buffer
   that the tree builder made (``clone_N_clock_tap_TAP``, on the trunk
   beside the tap) is put behind the same delay, and its registers count
   with the tap's: in R14 one such copy held a tile control's registers at
   1.6 to 1.9 ns, and its scan paths into the feeder missed hold by
   1.975 ns.
4. Each clock gate below a group's tap is brought to the same latency: an
   early gate gets delay cells in front of it, and a late one, whose tree
   the tree builder made deeper than its siblings', takes its clock from
   the input of a tree buffer higher up, stage by stage, never from the
   tap's own delay cells (a gate hung on them loaded them with 0.3 pF and
   2 ns of slew in a trial). A moved pin joins a net only below 8 loads,
   and otherwise an ``sg13g2_buf_8`` of its own on that net: moved pins had
   gathered 38 loads on one tap (run R14).
5. Each SRAM's clock is taken from higher up its tree until it is no later
   than the registers' latency less 0.3 ns, because its clock to output
   takes about 6.8 ns at the slow corner and its capture registers stand
   at the registers' latency.

The balance then repairs slew and capacitance with the margins of
``SLEW_MARGIN`` and ``CAP_MARGIN`` (50 and 20%) before the timing repair,
since the timing repair buffers no net of one load: the last gate of a
root gate's enable drove its wire at 2.28 ns of slew, under the library's
limit (run R14).

Insertion near a quarter of the period cannot hold with this structure.
The trunk reaches tile 0's clock pin, at the far end of the column, at
about 2.5 ns after the tree (R15; 4.1 ns in R14, before the root buffers
and the Metal4 estimate) and 2.8 ns after the route (R16, extracted), and
the tile's own tree adds 1.78 to 2.19 ns, so every register of the top
stands at about 4.4 ns after the tree and 4.8 to 5.3 ns after the route. The rule that every port register and
every register that faces a tile share one latency takes precedence here,
and the insertion delay is listed as open (``top_clock``).

Boundary clock report
~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_boundary.tcl`` measures insertion delay and skew at the
level boundary at the slow corner. You run it on a routed top:

.. code-block:: sh

   ODB=6_final.odb SDC=6_final.sdc LIBS="..." TILE_LIB=htf_tile_slow.lib \
     SPEF=6_final_slow.spef openroad -no_init -no_splash -exit scripts/clock_boundary.tcl

It reads the tile's insertion delay from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``TILE_LIB`` and reports the clock arrival
at the registers of three groups: the top's port registers (clocks, resets,
scan and the register port left out), for each tile the top's registers
that face it, and those together with the tile's own registers (the clock
pin's arrival plus the view's insertion). A group's skew is the largest
distance of any arrival from the group's mean, and the script fails and
exits with 1 when any group is over 0.5 ns (``LIMIT``). Without ``SPEF`` it
uses placement estimates. On the routed R10 top database, which predates
the trunk, it failed:

==============================  ===============  =======
Group                           Skew             Result
==============================  ===============  =======
Top port registers (137)        1.032 ns         FAIL
``u_tile0``, both sides         0.748 ns         FAIL
``u_tile1``, both sides         0.830 ns         FAIL
``u_tile2``, both sides         0.646 ns         FAIL
``u_tile3``, both sides         0.871 ns         FAIL
==============================  ===============  =======

The port registers' insertion ran from 4.078 to 5.362 ns (mean 5.110 ns).
On the revised top's global route, with the trunk and the balance above
and placement estimates, it failed on two of five groups:

==============================  ===============  =======
Group                           Skew             Result
==============================  ===============  =======
Top port registers (137)        0.632 ns         FAIL
``u_tile0``, both sides         0.391 ns         pass
``u_tile1``, both sides         0.390 ns         pass
``u_tile2``, both sides         0.323 ns         pass
``u_tile3``, both sides         0.761 ns         FAIL
==============================  ===============  =======

The port registers then stood at 6.166 to 7.427 ns (run R13).

Timing views and abstracts
--------------------------

Each Liberty view is written in a session of its own (slow, typical, fast),
because with several corners loaded the fast view takes the slow corner's
clock-to-output. ``flow/common/abstract.tcl`` reads the mode's own
constraints with the ``set_driving_cell`` commands left out
(``LEVEL_view.sdc``), since ``write_timing_model`` counts an input's driving
cell into each arc from that input, the clock port's too. Each corner reads
a copy of the extracted parasitics, with the capacitance scaled by 1.12
(slow), 1.0 (typical) or 0.88 (fast). Without the driver the tile's
insertion delay (its maximum clock-tree arc) fell from 2.30 to 2.07 ns at
the slow corner and from 1.13 to 1.00 ns at the fast corner (R11 tile
database).

Every signal pin of a level's LEF carries ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` summed from the cells on its net (450 of 450 tile pins
and 422 of 422 top pins), so that the parent's antenna check sees the gates
behind the pins. The tile's abstract leaves Metal5 open between its straps,
which are its supply pins, so that the top can route across the tile
column. The top's abstract leaves TopMetal2 to the chip and has the notch
cut out of its obstructions.

``make views`` copies both levels' views with a SHA-256 manifest, and
``make views-readback`` times the top against the tile's views and compares
the boundary slack with flat timing. On the R10 top and R11 tile databases
the two do not agree within the limit of Chip integration, Hand-off views,
and the cause is not yet known. Note that the hand-off netlist lacks
the antenna diodes, because the flow's ``6_final.v`` leaves them out.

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
pin alignment of each bus pair, scan replacement, the enable and the chain
lengths, and the routing and supply layers. ``flow/common/check_place.tcl``
reads each mode's constraints on the placed database and fails on an object
query that matches nothing, on any finding of ``check_setup`` (an
unconstrained endpoint among them), on an illegal macro and on an
unconnected supply pin.

``make ci-flow`` runs the tile through global placement and the top through
synthesis, with the tile as a black box, and then both checks and the early
sign-off run of each level.
