# Nerite-HTF

Nerite-HTF is the conformal Hough track finder of a drift-chamber Level-1
trigger ASIC, on IHP SG13G2 at 120 MHz. Every 41.7 ns it takes a frame of
five 128-bit segment hit maps, votes them into a Hough plane of 128 phi0
columns by 12 curvature rows, clusters the cells that reach a programmable
superlayer count, and sends the eight largest clusters as track words. Six
512x64 SRAMs keep the last 204 frames of hit maps and track words, and a
Level-1 accept reads a window of them out on a valid/ready stream. The top
level `nerite_htf` holds four copies of one hardened tile `htf_tile`.

![Routed top level](doc/images/nerite_htf_routed.png)

The routed top level (run R14, the floorplan with clear channels between
the tiles, after its route repair): the L outline with its northeast
notch, the four tiles in one column, tile 0 to the north, and the six
SRAMs in three facing pairs under the notch, with the top's Metal2 and
Metal3 routes. `scripts/layout_picture.py` makes the picture from the
final DEF with KLayout.

**The design is not signed off.** The tile's full `signoff run` on its
present layout (run R14) ends in `SIGNOFF OPEN htf_tile`, with 26 checks
passed and only slack open: setup misses by 0.250 ns at 53 of 9,964
endpoints, inside the cluster unit. Routing, DRC, LVS, antennas, clocks,
electrical limits, port buffers, equivalence, gate-level runs, coverage,
mutants, power and IR drop pass. The top's sign-off on its revised RTL
(run R14, without DRC, coverage and mutants) passes routing, LVS,
equivalence, gate-level runs and IR drop, and misses setup by 1.968 ns,
hold by 1.975 ns, port skew, electrical limits, one antenna net and the
tile-view check; its DRC, run on its own, found nothing on the kit's main
rules. Every miss stands in `signoff/pending`.

Run R12 revised the design after the first full pass. The top's sorter is
three register-bounded merges, each tile is clocked through a root gate
that only frames with hits in its window open, and the frame's threshold
is driven to the tiles after its last beat (commit `5e75881`). The tile's
pins moved out of its congested northeast corner. The exact cluster rule of
the statement of work was built in three structures and none fits the
tile, so the tile keeps its bounded rule (`cluster_rule`).

Run R13 repaired the tile's routed database in three rounds (setup
-0.937 to -0.442 ns, hold and every electrical limit met) and rebuilt the
top's floorplan and clock: the feeder, the tile controls and the sorter's
stages are placed by region, the strips are sized from the wires that run
along them (die 2,920.80 x 4,917.78 um), and every top register group,
clock gate and SRAM clock is balanced to the tiles' register latency. The
top's global route now ends with 198 overflow (R12: 17,005 at best), and
its detailed route with 75 shorts on Metal5 after five antenna rounds
(2 h 07 min), where top routes cross the edges of tiles 3 and 1. Its setup at the global route
misses by 4.68 ns (estimate, global-route parasitics), at the root gates'
enables and in the merge of tiles 2 and 3.

Run R14 gave the tile's repair a fourth round that buffers the weak
drivers of the missing paths (setup -0.442 to -0.250 ns), kept the placer's
logic out of the channels between the tiles and the smallest buffer out of
the top (global route overflow 198 to 0, detailed route 75 shorts to 1 in
47 min instead of 2 h 07 min, setup at sign-off -1.968 ns), and measured
power at the three loads with the root gates: 0.096 of full load with empty
frames.

The RTL was frozen at commit `1d5ab44`. A later change to `rtl/` gives its
reason in its commit: a report, a design review finding or a failing test
(`ea787df`, two assertion flags start cleared; `5e75881`, the top's
revision). The freeze is declared again once the tile's part of the
revision is settled.

## Targets and results

Figures that rest on placement parasitics are marked as estimates.

| Target (specification) | Result | Source |
|---|---|---|
| Trigger clock 120 MHz, slow corner, OCV 5%, 0.25 ns | tile WNS -0.250 ns at 53 endpoints (R14, sign-off, routed, extracted); top -1.968 ns at 209 endpoints (R14, sign-off on the route repair, the tiles' R13 views), -0.965 ns after one timing repair round (R14, the stage's own extraction, not signed off) (open) | R14 |
| Hold at the fast corner | tile +0.052 ns (R14, met); top -1.008 ns fast, -1.975 ns slow, on scan paths from the tile controls to the feeder (R14 sign-off), -0.143 ns after one timing repair round (stage figure) (open) | R14 |
| One frame every 5 cycles | 5.00 cycles | bench `test=workload` |
| Latency at most 24 cycles | 24 cycles | bench `test=workload` |
| Tiles start at 52% utilization | 52.0% at the floorplan (679,683 of 1,307,337 um2) | R07 |
| Channels at most 40 um | 37.8 um between tiles | R06, `check_floorplan` |
| L outline, notch about 40% | 40.0% of the width, 40.0% of the height; die 2920.80 x 4917.78 um | R13 |
| Pin edges | every pin on its edge, `seg_hits` and `win_hits` in phi order | R06, `check_floorplan` |
| Scan chains of at most about 1,200 flops | tile 8 of 411 to 412 (R13), top 4 of 974 and 1 of 230 (R09); every flop on a chain | R09, R13, `scan_shift.py` on the final netlists |
| No control output unknown after reset | none on the RTL and on the final netlists | R09, `make xcheck` |
| At least 90% of flops behind clock gates | 97.6% over the chip (tile 98.6%, top 94.2%) | R09, `make gate-share` on the final databases |
| Power with empty frames at most 15% of full load | 0.096 of full load: 16.1 of 166.8 mW (met) | R14, `make power` on the route repair of R13's floorplan and R13's tile, extracted parasitics |
| Power at 8% occupancy at most 45% of full load | 0.440 of full load (met) | R14, as above |
| Line and branch coverage 90% | top 100% / 97.9%, tile 100% / 98.5% | `make ci` |
| Mutants caught (26 of 30, 14 of 20 in control) | top 30 / 15, tile 29 / 14 | `make ci`, R14 |
| About 18,000 cells a tile | 54,662 at ROWS 12, 50% of the locked plan of 110,000 (open against the estimate) | R12 |
| About 11,000 cells at the top | 24,109 cells, buffers and ties aside (R14 sign-off; R10: 28,165) (open against the estimate) | R14 |
| Static IR drop 2.0% tile, 1.0% top | tile 0.083% (sign-off, ideal supplies on its Metal5 pins, R09); top 0.071% VSS, 0.067% VDD (sign-off, R14) | R09, R14 |
| DRC and LVS | tile: clean (R14 sign-off); top: DRC clean on the kit's main rules (590 rules, 58 min), LVS and routing clean (R14, sign-off in two parts on the route repair) | R14 |
| Gate-level runs from random starts | top 18 of 18 (R14), tile 18 of 18 (R14) | R14 |
| Flat timing across the hierarchy | setup -2.167 ns on tile outputs into the top (slow), hold -1.975 ns (slow) and -1.008 ns (fast) on the top's own scan paths; every path across a tile's edge meets hold, the halo links by +0.152 ns (fast) (open) | R14, `make flat-timing` on the top's sign-off netlist and R13's tile |

The figures of R06 and R07 come from the tree of commit `676f131`, those of
R08 from commit `ddd7008`, those of R09 from the flow of `ddd7008` to
`ebc8959` (`runs/r09_first_signoff.rst`), and those of R10 from commits
`387ca09` to `54df1ce` (`runs/r10_top_signoff_timing_eco.rst`). R12's
tile figures come from the flow of commit `edbed4e` with the tile RTL of
`1d5ab44` and `ea787df`, and its top figures from the RTL of `5e75881` and
the flow of `4e72346` (`runs/r12_revision_and_regrid.rst`). R13's tile
figures come from the flow of commit `5642e0c` and its top figures from
the flow of `573a6e8` (`runs/r13_regions_clock_balance.rst`). R14's tile
figures come from the flow of commit `9a80c8e`; its top figures on R13's
floorplan from the flow of `9a80c8e` with the finish hook of `ac94744`,
and those on the floorplan with clear channels from the flow of `76b6ec0`;
its power figures from the scripts of `942eeb6`
(`runs/r14_repair_rounds_channels.rst`). The RTL of both is that of R13.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`,
DR-1 to DR-28); the RTL of both levels, with the top's revision of R12; the
reference model and a self-checking testbench of nine runs, with directed
cases for the root clock gates, that passes on the RTL at both levels, with
coverage and mutants in CI; constraints for the `func` and `shift` modes;
the tile's floorplan, pins, clock tree and routes; the project's own checks
(scan shift, four-state reset, clock-gate share, power at three loads, flat
timing, clock insertion and skew at the level boundary, the hand-off
views' manifest and read-back, the remaining targets), each seen to fail
on a bad input.

Open, each with its figure in `signoff/pending`:

- The statement of work's cluster rule (DR-14, DR-16, DR-23) and track-back
  to the nearest voter (DR-15, DR-25). Three structures of the exact rule
  took 45,981 to 100,886 cells for the cluster unit alone and missed setup
  before wires, or met it by 0.21 ns only after buffering (R12), so the tile
  keeps the bounded rule, one cluster per column, and the nearest hit.
  `make cluster-wide` still fails. A second structure of the nearest-voter
  track-back, on the tile's present clusters, met setup at synthesis
  (14,050 cells, +0.89 ns without wires, R13) and passed a unit test against
  a reference of the rule, but is not in the tile yet.
- The tile's setup: -0.250 ns at 53 endpoints after four rounds of timing
  repair on the routed database (R14), on paths of 33 gates and 9 buffers
  from the frame tokens into the cluster unit's column results. The
  fourth round buffers weak drivers, since the repair's own buffering
  fails on a routed database and the gates there come in one size only; a
  fifth round made it worse. The fix is a register stage or precomputed
  terms in the RTL.
- The top's timing on its revised RTL. With the channels between tiles
  kept free of logic, its global route has no overflow and its detailed
  route is clean after the route repair (R14). Setup misses by 1.968 ns at
  sign-off, where each root gate's enable runs from the feeder's input
  register in the west strip across the tile to the gate at the tile's east
  clock pin, clocked about 3 ns earlier; hold misses by up to 1.975 ns on
  scan paths between the tile controls and the feeder. One timing repair
  round read -0.965 ns and -0.143 ns on its own extraction, but its
  reroute left 186 Metal5 shorts in the channel between tiles 2 and 3
  after the antenna repair, so it is not taken. Port skew is 1.169 ns against 0.5, insertion
  about 6 ns against a quarter of the period (`top_clock`), and slew,
  capacitance and the rings' clock-tap fanout miss their limits.
- The top was laid out with the tile's LEF less its Metal4 obstruction,
  which the top replaces by its own routing obstructions, so the command's
  tile-view check fails (`nerite_htf:macros`); one net breaks the antenna
  rule (ratio 229 against 200).
- The cell counts are about three times the specification's estimates.
  `ROWS` is 12, the nearest value.
- Mutant survivors that no test catches (R13): clock-gate enables and
  content flags whose only effect is power (among them a root gate held
  open), which the bench cannot see because it does not look inside the
  design, and reset values that are overwritten before they are read.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset check on the RTL, the tile's flow through
global placement with its constraint and floorplan checks, and
`signoff run --early` on the placed tile and the synthesized top.

| Target | Result |
|---|---|
| `make tile-gds`, `make top-gds` | each level to GDS; stages rerun only when their inputs change |
| `make tile-eco`, `make top-eco` | route repair: the detailed router again on the routed database |
| `make tile-timing-eco` to `make tile-timing-eco4` | the tile's timing repair on the extracted routes in four rounds, failing paths only, the fourth buffering their weak drivers; the tile's finish takes the antenna repair after them |
| `make top-timing-eco`, `make top-timing-eco2` | the top's timing repair: the buf_1 chains removed, the last route's shorts rerouted, weak drivers buffered; the finish takes it, through `make top-antenna-eco`, only with `TOP_FINISH_FROM=5_7_antenna_eco` |
| `make tile-antenna-eco`, `make top-antenna-eco` | antenna repair after the timing repair, in a session of its own |
| `make views` | GDS, LEF with antenna areas, Liberty (slow, typical, fast, one session a corner, without driving cells), netlist, SPEF for the slow and fast corners and SDC of both levels in `build/handoff`, with a SHA-256 manifest (`VIEWS_RECORD=FILE` compares) |
| `make views-readback` | the tile's views placed and timed in the top against flat timing, and a picture of the top's LEF |
| `make signoff` | `signoff run` at both levels, then the own checks |
| `make own-checks` | scan shift, four-state reset, clock-gate share, the cluster rule's own bench, power at 0%, 8% and 30%, flat timing and the remaining targets |

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator, Icarus
Verilog, OpenROAD, KLayout and Python 3 with NumPy. Only a run that ends in
`SIGNOFF PASS` is signed off. The checks that the project writes itself are
listed in `scripts/README.rst` and in the README of each script folder.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases |
| `flow/` | constraints by mode, ORFS settings and the stage scripts |
| `scripts/` | the project's own checks, the stage runner and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, physical design, design review |
| `runs/` | the runs table and a record of each run that decided something |
