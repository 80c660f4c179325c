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
tile in runs R09 and R11 and the top in run R10. Every miss found stands in
`signoff/pending`.

Run R12 revised the design after that pass. The top's sorter is now three
register-bounded merges, each meant to sit where its inputs meet, and each tile is
clocked through a root gate that only frames with hits in its window open,
with the frame's threshold driven to the tiles after its last beat
(commit `5e75881`). The tile's pins moved out of its congested northeast
corner, its scan and reset ports are buffered after stitching, and far
clock sinks get their own leaf buffer; the tile's detailed route now ends
with 49 violations after 1 h 42 min, against 160 after 2 h 56 min before
(R12). The top's global router now sees the Metal5 over the tiles, and its
floorplan is derived from the views with a north strip and an east strip
sized from its wires; on the revised RTL its global route has not converged
yet (R12, `top_route`). The exact cluster rule of the statement of work was
built in three structures and none fits the tile (45,981 to 100,886 cells
for the cluster unit alone, against 34,774 for the whole tile), so the tile
keeps its bounded rule (R12, `cluster_rule`).

The tile's full sign-off run on this layout (R12) ends in `SIGNOFF OPEN`.
It passes routing, DRC, LVS and the clock checks, which all failed in R11, with gatesim, equiv,
crossings, coverage, mutants, power and IR among its 25 passing checks. It
misses setup by 0.937 ns (231 endpoints, from the frame's threshold
register, 320.8 fF of load, against 1.342 ns and 435 endpoints in R11),
hold by 0.027 ns at three `win_layer` inputs, two slew and four
capacitance limits, and buffers on its seven scan outputs.

The RTL was frozen at commit `1d5ab44`. A later change to `rtl/` gives its
reason in its commit: a report, a design review finding or a failing test
(`ea787df`, two assertion flags start cleared; `5e75881`, the top's
revision). The freeze is declared again once the tile's part of the
revision is settled.

## Targets and results

Figures that rest on placement parasitics are marked as estimates.

| Target (specification) | Result | Source |
|---|---|---|
| Trigger clock 120 MHz, slow corner, OCV 5%, 0.25 ns | tile WNS -0.937 ns (R12); top WNS -9.911 ns (R10, previous RTL), -6.268 ns after its timing repair, which is not taken (R11) (sign-off, routed, extracted) (open) | R10, R11, R12 |
| Hold at the fast corner | tile -0.027 ns at 3 endpoints (R12); top -0.245 ns (R10, previous RTL) (open) | R10, R12 |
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
| Mutants caught (26 of 30, 14 of 20 in control) | top 28 / 15, tile 29 / 14 | `make ci` |
| About 18,000 cells a tile | 54,662 at ROWS 12, 50% of the locked plan of 110,000 (open against the estimate) | R12 |
| About 11,000 cells at the top | 15,204 own cells in a Yosys count with the tile as a black box (R12); sign-off counted 28,165 on the previous RTL (R10) (open) | R10, R12 |
| Static IR drop 2.0% tile, 1.0% top | tile 0.083% (sign-off, ideal supplies on its Metal5 pins, R09); top 0.083% VSS, 0.068% VDD (sign-off, R10) | R09, R10 |
| DRC and LVS | tile: clean, with its router leaving no violation after the route repair (R12); top: one LVS short (VSS with two `cand_data` nets), and DRC not judged to its end (R10, previous RTL) (open) | R10, R12 |
| Gate-level runs from random starts | top 18 of 18, tile 18 of 18 | R10 |
| Flat timing across the hierarchy | setup -10.385 ns (slow), hold -0.262 ns on halo links between tiles (fast) (open) | R10, `make flat-timing` with the tile's R09 netlist |

The figures of R06 and R07 come from the tree of commit `676f131`, those of
R08 from commit `ddd7008`, those of R09 from the flow of `ddd7008` to
`ebc8959` (`runs/r09_first_signoff.rst`), and those of R10 from commits
`387ca09` to `54df1ce` (`runs/r10_top_signoff_timing_eco.rst`). R12's
tile figures come from the flow of commit `edbed4e` with the tile RTL of
`1d5ab44` and `ea787df`, and its top figures from the RTL of `5e75881` and
the flow of `4e72346` (`runs/r12_revision_and_regrid.rst`).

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
  `make cluster-wide` still fails.
- The top's layout on its revised RTL (R12). Its global route did not
  converge (17,000 or more overflow, over tiles 0 and 1 and in the east
  strip beside the first merge, where the wire count gave too narrow a
  strip), and its trunk clocks the tiles 1.36 to 4.02 ns after the pin. The
  feeder's port registers also drive the tiles' window pins and the root
  gates' enables, so the facing registers cannot be matched to the tiles
  while the port registers stay within 0.5 ns near a quarter period. The
  top has no routed database, sign-off run, power or flat timing on this
  revision; the R10 figures above are of the previous RTL.
- The tile's timing (R12): setup -0.937 ns from the threshold register,
  hold -0.027 ns at the `win_layer` inputs, 2 slew and 4 capacitance
  misses, and unbuffered scan outputs. The timing repair v2 has not been
  run on this layout.
- Power with empty frames: 0.226 of full load on the previous RTL (R10).
  The root gates that the top now has are not yet measured on a layout.
- The cell counts are about three times the specification's estimates.
  `ROWS` is 12, the nearest value.
- The top's DRC has not been judged to its end on any revision: the R10 run
  stopped at the command's limit, and a run of the main rules alone was
  stopped when the machine's memory ran short (R12).
- Mutant survivors that no test catches: clock-gate enables whose only
  effect is power (among them a root gate held open), reset values that are
  never read, and the status copy's load condition, whose loss zero-delay
  simulation does not show.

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
| `make tile-timing-eco`, `make top-timing-eco`, `make top-timing-eco2` | timing repair on the extracted routes, failing paths only, run on its own: neither finish stage takes it yet |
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
