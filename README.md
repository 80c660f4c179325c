# Nerite-HTF

Nerite-HTF is the conformal Hough track finder of a drift-chamber Level-1
trigger ASIC, on IHP SG13G2 at 120 MHz. Every 41.7 ns it takes a frame of
five 128-bit segment hit maps, votes them into a Hough plane of 128 phi0
columns by 12 curvature rows, clusters the cells that reach a programmable
superlayer count, and sends the eight largest clusters as track words. Six
512x64 SRAMs keep the last 204 frames of hit maps and track words, and a
Level-1 accept reads a window of them out on a valid/ready stream. The top
level `nerite_htf` holds four copies of one hardened tile `htf_tile`.

![Placed top level](doc/images/nerite_htf_placed.png)

The placed top level (run R03): the L outline with its northeast notch, the
four tiles in one column, tile 0 to the north, and the six SRAMs under the
notch. Standard cells are not drawn. `scripts/layout_picture.py` makes the
picture from the placed DEF with KLayout.

**The design is not signed off.** Both levels are synthesized and placed.
Clock trees, routing, GDS and the full sign-off run are still to come.

## Targets and results

Timing figures come from placement, with estimated parasitics and ideal
clocks, so they are estimates until the routed run.

| Target (specification) | Result | Source |
|---|---|---|
| Trigger clock 120 MHz, slow corner, OCV 5%, 0.25 ns | tile WNS -0.023 ns, top WNS -0.008 ns after placement | R03 |
| One frame every 5 cycles | 5.00 cycles | bench `test=workload` |
| Latency at most 24 cycles | 24 cycles | bench `test=workload` |
| Tiles start at 52% utilization | 52.0% at the floorplan, 60.9% placed | R03 |
| Channels at most 40 um | 37.8 um | R03, `check_floorplan` |
| L outline, notch about 40% | 40.0% of width and height | R03, `check_floorplan` |
| Pin edges | every pin on its edge, `seg_hits` in phi order | R03, `check_floorplan` |
| Scan chains of at most about 1,200 flops | tile 8 of at most 409, top 37 of at most 962 | R03, `check_floorplan` |
| At least 90% of flops behind clock gates | tile 98.6%; top 97.8% before its input register moved to the pins | R01 (Yosys counts) |
| About 18,000 cells a tile | 54,689 at ROWS 12 (open) | R03 |
| About 11,000 cells at the top | 25,330 (open) | R03 |
| Mutants caught | tile passes, top 27 of 30 | `make ci` |
| Line and branch coverage 90% | top 100% / 99.2%, tile 100% / 98.5% | `signoff --only coverage`, not in CI |
| Static IR drop, power at three loads, hold, DRC, LVS | not run yet | |

The figures come from the tree of commit `139e8d5`.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`);
the RTL of both levels; the reference model and a self-checking testbench of
nine runs that passes on the RTL at both levels; mutants; constraints for the
`func` and `shift` modes; the floorplan, pins, SRAM placement, power grid,
scan replacement and chain stitching; placement of both levels within 0.03 ns
of the period.

Open, each with its figure in `signoff/pending`:

- The cell counts are about three times the specification's estimates, and
  the tile is 1.3% over the 1.5 times limit of the `size` check. `ROWS` is set
  to 12, the nearest value. The selection, track-back and cluster units are
  the targets of the area work.
- The cluster rule reports one cluster per column, found with one pass east
  and one pass west, and track-back takes the nearest hit rather than the
  nearest voter (design review DR-14 and DR-15).
- The top's logic has no Metal5 straps, and static drop is not yet analysed.
- Clock trees, hold repair, routing, GDS and the hand-off views.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
tile's flow through global placement with its constraint and floorplan
checks, and `signoff run --early` on the placed tile and the synthesized top.
It took 18 minutes on 8 threads. `make top-place` builds both levels through
placement, and `make check-floorplan LEVEL=... ODB=...` holds a placed
database to the floorplan and scan targets.

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the IHP SG13G2 kit, Yosys, Verilator, OpenROAD,
KLayout and Python 3 with NumPy. Only a run that ends in `SIGNOFF PASS` is
signed off.

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases |
| `flow/` | constraints by mode, ORFS settings and the stage scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, physical design, design review |
| `runs/` | the runs table and a record of each run that decided something |
