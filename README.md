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

The routed top level (run R09): the L outline with its northeast notch, the
four tiles in one column, tile 0 to the north, and the six SRAMs in three
facing pairs under the notch, with the top's Metal2 and Metal3 routes.
`scripts/layout_picture.py` makes the picture from the final DEF with
KLayout.

**The design is not signed off.** Both levels now reach GDS, their hand-off
views and a `signoff run` in both modes and at all three corners (run R09):
the tile's run is complete, and the top's had not ended its DRC, routing
and drop checks. Every miss found stands in `signoff/pending`. The largest are the
top's timing (setup -9.91 ns at the slow corner, on routed sorter nets that
were never buffered after the global route), the tile's timing (setup
-1.34 ns), the tile's gate-level runs, which fail from random starting
states, and the tile's route (160 router violations in its sign-off run,
before its route repair). A route-repair stage on the routed databases took
the top's detailed route from 233 violations to 4.

The RTL is frozen at commit `1d5ab44`. A later change to `rtl/` gives its
reason in its commit: a report, a design review finding or a failing test
(`ea787df`: two assertion flags start cleared, after a failing gate-level
run).

## Targets and results

Figures that rest on placement parasitics are marked as estimates.

| Target (specification) | Result | Source |
|---|---|---|
| Trigger clock 120 MHz, slow corner, OCV 5%, 0.25 ns | tile WNS -1.340 ns, top WNS -9.911 ns (sign-off, routed, extracted) (open) | R09 |
| Hold at the fast corner | tile -0.015 ns, top -0.245 ns (sign-off) (open) | R09 |
| One frame every 5 cycles | 5.00 cycles | bench `test=workload` |
| Latency at most 24 cycles | 24 cycles | bench `test=workload` |
| Tiles start at 52% utilization | 52.0% at the floorplan (679,683 of 1,307,337 um2) | R07 |
| Channels at most 40 um | 37.8 um between tiles | R06, `check_floorplan` |
| L outline, notch about 40% | 40.0% of the width, 40.0% of the height; die 2818.56 x 4917.78 um | R06 |
| Pin edges | every pin on its edge, `seg_hits` and `win_hits` in phi order | R06, `check_floorplan` |
| Scan chains of at most about 1,200 flops | tile 8 of 411 to 412, top 4 of 974 and 1 of 230; every flop on a chain | R09, `make scan-shift` on the final netlists |
| No control output unknown after reset | none on the RTL and on the final netlists | R09, `make xcheck` |
| At least 90% of flops behind clock gates | 97.6% over the chip (tile 98.6%, top 94.2%) | R09, `make gate-share` on the final databases |
| Power with empty frames at most 15% of full load | 0.238 of full load (estimate) (open) | R07, `make power` on the clock-tree databases |
| Power at 8% occupancy at most 45% of full load | 0.428 of full load (estimate) | R07, `make power` on the clock-tree databases |
| Line and branch coverage 90% | top 100% / 97.9%, tile 100% / 98.5% | `make ci` |
| Mutants caught (26 of 30, 14 of 20 in control) | top 27 / 17, tile 29 / 14 | `make ci` |
| About 18,000 cells a tile | 54,564 at ROWS 12 (open) | R07 |
| About 11,000 cells at the top | about 25,000 (open) | R03 |
| Static IR drop 2.0% tile, 1.0% top | tile 0.083% (sign-off, ideal supplies on its Metal5 pins); top: its run had not ended | R09 |
| DRC and LVS | tile: 37 spacing errors and 25 shorts before its route repair; top: one LVS short (VSS with two `cand_data` nets), its DRC had not ended (open) | R09 |
| Gate-level runs from random starts | top 18 of 18 pass; tile 0 of 18 (open) | R09 |
| Flat timing across the hierarchy | not run yet on the routed netlists | |

The figures of R06 and R07 come from the tree of commit `676f131`, those of
R08 from commit `ddd7008`, those of R09 from the flow of `ddd7008` to
`ebc8959` (`runs/r09_first_signoff.rst`). The power figures are the
clock-tree estimates of R07: the check on the final netlists did not finish
in R09.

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

- Timing at both levels: no timing repair follows either route yet. The
  top's sorter nets were routed without the repair that the global route
  skipped (slew up to 10.04 ns, 1,290 fF), and the tile lost 0.9 ns from its
  global route to sign-off. Hold misses at the top run into scan data pins.
  A scripted timing ECO on the routed databases comes next (run R09).
- The tile's gate-level runs fail from random and all-ones starts: the
  first frames after reset carry stale words and frame counts, while the
  RTL bench and the top's gate-level runs pass. The cause is not yet
  traced, and its fix is an RTL change.
- The tile's route: its sign-off run, made before its route repair, counts
  160 router violations, 37 spacing errors and 25 shorts in its northeast
  corner and along the track-back cones. The repair (149 router violations
  left after 20 iterations) is not yet judged by sign-off. The top's
  route repair left 4 Metal5 shorts with VSS at the tile's straps.
- The tile's ten `scan_in` ports drive scan flops without a buffer, and 32
  of its pins break the slew limit.
- The top's tree places its registers 2.2 to 6.1 ns after the clock pin, and
  the tiles' registers about 1 ns before the feeder and sorter registers
  that face them; repair closes the paths, the skew target does not.
- Power with empty frames is 0.238 of full load against 0.15 (estimate).
  At 0% the top's clock network is 16.1 of 39.6 mW, and the tile's hits
  register is clocked on every received beat, empty or not.
- The cell counts are about three times the specification's estimates, and
  the tile is 1.0% over the 1.5 times limit of the `size` check. `ROWS` is
  12, the nearest value. Selection, track-back and cluster are the targets
  of the area work.
- The cluster rule reports one cluster per column (DR-14), so a region wider
  than four columns loses cells past the fourth (DR-16, `make cluster-wide`
  fails), and track-back takes the nearest hit rather than the nearest
  voter (DR-15).
- The top's logic has no Metal5 straps, and static drop is not analysed.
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
