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

The routed top level (run R09, before the timing repair): the L outline with its northeast notch, the
four tiles in one column, tile 0 to the north, and the six SRAMs in three
facing pairs under the notch, with the top's Metal2 and Metal3 routes.
`scripts/layout_picture.py` makes the picture from the final DEF with
KLayout.

**The design is not signed off.** Both levels reach GDS, their hand-off
views and a full `signoff run` in both modes and at all three corners: the
tile in runs R09 and R11 and the top in run R10. The top's DRC did not end:
a deck of the kit's extra rules passed the command's 180-minute limit, and
the top's configuration now leaves the extra rules out, as a release run of
its size does. Every miss found stands in `signoff/pending`. The largest are
the top's timing (setup -9.91 ns at the slow corner, R10, and -6.27 ns
after a timing repair that is not taken yet, R11, on sorter nets whose
routes detour far beyond their placed length), the tile's timing (setup
-1.34 ns), and the routes (the tile's 146 router violations in its
northeast corner; at the top, 4 Metal5 shorts). The tile's gate-level runs,
which failed from random starts in R09, pass: the cause was the bench's
reset sequence in a two-state simulator, not the design (run R10).

A timing-repair stage on the routed databases can follow the route repair
at both levels (run R10). Its extraction reads the same slack as sign-off
(tile -1.342 ns against -1.340 before the repair, top -6.268 ns after it,
equal). At the top its two rounds took setup from -9.91 to -6.27 ns, TNS
from -1,357 to -100.5 ns and hold to no miss, but routed a wrap link
through the notch's obstructions and left 103 antenna nets; on the tile it
made setup worse. Neither result is taken into the hand-off views yet,
which are those of the route repairs (R10, R11).

The RTL is frozen at commit `1d5ab44`. A later change to `rtl/` gives its
reason in its commit: a report, a design review finding or a failing test
(`ea787df`: two assertion flags start cleared, after a failing gate-level
run).

## Targets and results

Figures that rest on placement parasitics are marked as estimates.

| Target (specification) | Result | Source |
|---|---|---|
| Trigger clock 120 MHz, slow corner, OCV 5%, 0.25 ns | tile WNS -1.342 ns (R11); top WNS -9.911 ns (R10), -6.268 ns after its timing repair, which is not taken (R11) (sign-off, routed, extracted) (open) | R10, R11 |
| Hold at the fast corner | tile -0.016 ns, removal -0.025 ns (R11); top -0.245 ns (R10), met at every corner after its timing repair (R11, not taken) (open) | R10, R11 |
| One frame every 5 cycles | 5.00 cycles | bench `test=workload` |
| Latency at most 24 cycles | 24 cycles | bench `test=workload` |
| Tiles start at 52% utilization | 52.0% at the floorplan (679,683 of 1,307,337 um2) | R07 |
| Channels at most 40 um | 37.8 um between tiles | R06, `check_floorplan` |
| L outline, notch about 40% | 40.0% of the width, 40.0% of the height; die 2818.56 x 4917.78 um | R06 |
| Pin edges | every pin on its edge, `seg_hits` and `win_hits` in phi order | R06, `check_floorplan` |
| Scan chains of at most about 1,200 flops | tile 8 of 411 to 412, top 4 of 974 and 1 of 230; every flop on a chain | R09, `make scan-shift` on the final netlists |
| No control output unknown after reset | none on the RTL and on the final netlists | R09, `make xcheck` |
| At least 90% of flops behind clock gates | 97.6% over the chip (tile 98.6%, top 94.2%) | R09, `make gate-share` on the final databases |
| Power with empty frames at most 15% of full load | 0.226 of full load: 38.6 of 170.7 mW (open) | R10, `make power` on the final netlists with extracted parasitics, before the timing repair |
| Power at 8% occupancy at most 45% of full load | 0.412 of full load | R10, as above |
| Line and branch coverage 90% | top 100% / 97.9%, tile 100% / 98.5% | `make ci` |
| Mutants caught (26 of 30, 14 of 20 in control) | top 27 / 17, tile 29 / 14 | `make ci` |
| About 18,000 cells a tile | 54,564 at ROWS 12 (open) | R07 |
| About 11,000 cells at the top | about 25,000 (open) | R03 |
| Static IR drop 2.0% tile, 1.0% top | tile 0.083% (sign-off, ideal supplies on its Metal5 pins, R09); top 0.083% VSS, 0.068% VDD (sign-off, R10) | R09, R10 |
| DRC and LVS | tile: 31 DRC errors and 16 LVS shorts at the router's leftovers in its northeast corner (R11); top: one LVS short (VSS with two `cand_data` nets) and DRC stopped at the command's 180-minute limit (R10); after its timing repair 82 router violations and 103 antenna nets, DRC and LVS not run (R11) (open) | R10, R11 |
| Gate-level runs from random starts | top 18 of 18, tile 18 of 18 | R10 |
| Flat timing across the hierarchy | setup -10.385 ns (slow), hold -0.262 ns on halo links between tiles (fast) (open) | R10, `make flat-timing` with the tile's R09 netlist |

The figures of R06 and R07 come from the tree of commit `676f131`, those of
R08 from commit `ddd7008`, those of R09 from the flow of `ddd7008` to
`ebc8959` (`runs/r09_first_signoff.rst`), and those of R10 from commits
`387ca09` to `54df1ce` (`runs/r10_top_signoff_timing_eco.rst`).

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`,
DR-1 to DR-21); the RTL of both levels, frozen; the reference model and a
self-checking testbench of nine runs that passes on the RTL at both levels,
with coverage and mutants in CI; constraints for the `func` and `shift`
modes; the tile's floorplan, clock tree and routes; the project's own
checks (scan shift, four-state reset, clock-gate share, power at three
loads, flat timing, the remaining targets), each seen to fail on a bad
input.

Open, each with its figure in `signoff/pending`:

- Timing at both levels. At the top the timing repair's two rounds reach
  setup -6.27 ns (R11), with 843 pins over the slew limit: the sorter's
  nets detour far beyond their placed length (a one-load net 570 um away in
  placement came out at 560 fF), and the repair, which buffers by placed
  length, does not see them. A bound on wire length in the repair and
  relief of the sorter's congestion come next. On the tile the repair
  rerouted 1,522 nets for pin swaps and sizing, their routes detoured and
  setup went to -2.29 ns, so its ten port buffers and two split clock leaves
  are not taken either; the next round must touch only the failing paths.
  Flat timing shows hold misses of up to 0.26 ns on halo links between
  tiles at the fast corner, which neither level's run sees.
- The routes: the tile's route repair leaves 146 router violations (31 DRC
  errors, 16 LVS shorts) in its northeast corner (R11); the top's leaves 4
  Metal5 shorts. The top's timing repair leaves 80 router violations, a
  wrap link routed through the notch's obstructions and 103 antenna nets,
  since it repairs no antennas (its antenna round stopped on DRT-0352), so
  it is not taken yet.
- The top's DRC has not been judged to its end (see above).
- The top's tree places its registers 2.2 to 6.1 ns after the clock pin, and
  the tiles' registers about 1 ns before the feeder and sorter registers
  that face them; repair closes the paths, the skew target does not.
- Power with empty frames is 0.226 of full load against 0.15 (run R10, on
  the final netlists). At 0% the top's clock network is 13.6 of 38.6 mW,
  and the tile's hits register is clocked on every received beat, empty or
  not.
- The cell counts are about three times the specification's estimates, and
  the tile is 1.0% over the 1.5 times limit of the `size` check. `ROWS` is
  12, the nearest value. Selection, track-back and cluster are the targets
  of the area work.
- The cluster rule reports one cluster per column (DR-14), so a region wider
  than four columns loses cells past the fourth (DR-16, `make cluster-wide`
  fails), and track-back takes the nearest hit rather than the nearest
  voter (DR-15).
- Mutant survivors that no test catches yet: clock-gate enables whose only
  effect is power, reset values that are never read, and the status copy's
  load condition, whose loss zero-delay simulation does not show.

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
| `make tile-timing-eco`, `make top-timing-eco`, `make top-timing-eco2` | timing repair on the extracted routes, run on its own: neither finish stage takes it yet (runs R10, R11) |
| `make views` | GDS, LEF, Liberty (slow, typical, fast, one session a corner), netlist, SPEF and SDC of both levels in `build/handoff` |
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
