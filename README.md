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

The routed top level (run R25, after the antenna repair of its seventh
timing repair round, as its sign-off judged it): the L outline with its
northeast notch, the four tiles in one column, tile 0 to the north, and
the six SRAMs in three facing pairs under the notch, with the top's Metal2
and Metal3 routes. `scripts/layout_picture.py` makes the picture from the
final DEF with KLayout; `doc/images/htf_tile_routed.png` shows the tile.

**State (run R25).** Both levels are laid out on the present RTL, whose
tile checks wait for the tile's first reset (commit `a9d0b2a`). The tile's
full `signoff run` ends in `SIGNOFF PASS htf_tile` (27 checks): setup met
by +0.031 ns, hold by +0.057 ns, port skew 0.198 ns against 0.3, every
electrical limit, routing, DRC on the kit's main rules, LVS, antennas,
equivalence, the gate-level runs (18 of 18 from three random starts and
all ones), coverage, mutants, power, IR drop and the grid. The top's full `signoff run` on the antenna repair after its seventh repair round ends in `SIGNOFF FAIL nerite_htf: 29 passed; failed: electrical`: setup met by +0.059 ns, hold by +0.052 ns, port skew 0.407 ns against 0.5, clock slew, the gate-level runs (24 of 24 on the synthesized and final netlists from three random starts and all ones), routing, DRC on the kit's 590 main rules (3,806 s), LVS, antennas, IR drop, bench, coverage, mutants and levels passed; electrical fails on two pins over their capacitance limit (`nerite_htf:electrical:capacitance/*`). The row for those two pins was written after that run began; `signoff run --only electrical` with it reads the check as open. `make flat-timing` misses setup by 0.011 ns on one path from the top into a tile, and `make power` misses the 8% target (0.463 against 0.45).
Every open item stands in `signoff/pending`
(`runs/r25_both_levels_present_rtl.rst`).

The RTL was frozen at commit `1d5ab44`. A later change to `rtl/` gives its
reason in its commit: a report, a design review finding or a failing test
(`ea787df`, two assertion flags start cleared; `a9d0b2a`, the tile's
checks wait for its first reset; `5e75881`, the top's revision; `3180a92`
and `617c94a`, the tile's revision of R18; `093d606` and `b949b39`,
track-back's token copies and their assertions, R20 and R21; `9412797`,
the readout's frame -1 after a trigger reset and the alignment of accepts
with their own cycle, with the bench runs `unwritten`, `release` and
`landing` that fail without it). Both levels of run R25 are laid out on
the RTL of `a9d0b2a`.

## Targets and results

Figures that rest on placement parasitics are marked as estimates.

| Target (specification) | Result | Source |
|---|---|---|
| Trigger clock 120 MHz, slow corner, OCV 5%, 0.25 ns | tile +0.031 ns; top +0.059 ns | R25 sign-offs |
| Hold at the fast corner | tile +0.057 ns; top +0.052 ns | R25 sign-offs |
| Port skew (tile 0.3 ns, top 0.5 ns, functional mode) | tile 0.198 ns; top 0.407 ns | R25 sign-offs |
| One frame every 5 cycles | 5.00 cycles | bench `test=workload` |
| Latency at most 24 cycles | 24 cycles | bench `test=workload` |
| Tiles start at 52% utilization | 52.0% at the floorplan (679,683 of 1,307,337 um2) | R07 |
| Channels at most 40 um | 37.8 um between tiles | R06, `check_floorplan` |
| L outline, notch about 40% | 40.0% of the width, 40.0% of the height; die 2920.80 x 4917.78 um | R13 |
| Pin edges | every pin on its edge, `seg_hits` and `win_hits` in phi order | R06, `check_floorplan` |
| Scan chains of at most about 1,200 flops | tile 8 of 424 to 425, top 36 on `trg_clk` and 1 on `cfg_clk`; every flop on a chain, every chain shifts | R25, `make scan-shift` on the final netlists |
| No control output unknown after reset | none on the RTL and on the final netlists | R25, `make xcheck` and `make xcheck-rtl` |
| At least 90% of flops behind clock gates | 95.5% over the chip (tile 95.7%, top 94.7%) | R25, `make gate-share` on the final databases |
| Power with empty frames at most 15% of full load | 0.093 of full load: 16.37 of 175.63 mW (met) | R25, `make power` on both levels' final netlists and extracted parasitics |
| Power at 8% occupancy at most 45% of full load | 0.463 of full load: 81.36 mW (missed, `power_8pct`) | R25, `make power` on both levels' final netlists and extracted parasitics |
| Line and branch coverage 90% | top 100% / 97.98%, tile 100% / 98.8% | R25 sign-offs |
| Mutants caught (26 of 30, 14 of 20 in control) | top 30 / 18, tile 28 / 14 (the tile's control group with its own bench; 13 by the design's bench alone, which binds at a release) | R25 sign-offs |
| About 18,000 cells a tile | 56,599 cells, buffers and ties aside, at ROWS 12 (open against the estimate, `tile_cells`) | R25 sign-off |
| About 11,000 cells at the top | 24,406 cells, buffers and ties aside (open against the estimate, `top_cells`) | R25 sign-off |
| Static IR drop 2.0% tile, 1.0% top | tile 0.054% VSS, 0.075% VDD; top 0.070% VSS, 0.195% VDD | R25 sign-offs |
| DRC and LVS | tile: clean (the kit's main rules, 862 in 2,040 s of the run); top: routing, DRC on the kit's 590 main rules (3,806 s) and LVS clean | R25 sign-offs |
| Gate-level runs from random starts | tile 18 of 18; top 24 of 24, on the synthesized and final netlists from three random starts and all ones | R25 sign-offs |
| Flat timing across the hierarchy | setup -0.011 ns at the slow corner on 1 of 416 paths from the top into a tile (missed); tiles into the top +0.448 ns, tile to tile +0.439, inside a tile +0.038; hold +0.057 ns at the fast corner; the shift mode passes | R25, `make flat-timing` on both levels' sign-off netlists and parasitics |

The figures of R06 and R07 come from the tree of commit `676f131`
(`runs/r07_first_full_pass.rst`), those of R13 from the flow of commit
`573a6e8` (`runs/r13_regions_clock_balance.rst`), and those of R25 from
the RTL of commit `a9d0b2a`, the tile's flow of commit `6c7acc6` up to
its fourth repair round and the flow of the commit that records R25 for
the rest (`runs/r25_both_levels_present_rtl.rst`). `runs/runs.rst` lists
every run.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`,
DR-1 to DR-28); the RTL of both levels; the reference model and a
self-checking testbench of twelve runs, with directed cases for the root
clock gates and for the readout after resets, that passes on the RTL at
both levels, and the tile's own bench (`tb/htf_tile_tb.sv`), with coverage
and mutants in CI; constraints for the `func` and `shift` modes;
both levels' layouts on the present RTL (R25): the tile signed off, the top passing every check of its sign-off but two pins' capacitance;
the project's own checks (scan shift, four-state reset, clock-gate share,
power at three loads, flat timing, clock insertion and skew at the level
boundary, the hand-off views' manifest and read-back, the remaining
targets), each seen to fail on a bad input.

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
- The top's sign-off (`nerite_htf:electrical:capacitance/*`): two pins
  over their capacitance limit on R25's last round, a track-ring capture
  flop at 313.1 fF against 300 and a fanout buffer at 672.4 fF against
  600 in the shift mode. The mend, as the sixth round made for three such
  pins, needs another routed round and a new sign-off.
- Flat timing across the hierarchy (`make flat-timing`, `flat_timing`): setup misses by 0.011 ns on one of 416 paths from the top into a tile, from the feeder's `input_hits[108]` through tile control 0 into tile 0's `beat_end`, whose input carries the tile's 1.6 ns hold buffer (R25); every other group, hold and the shift mode are met.
- The tiles' views read the paths from the top into a tile 0.54 ns, and
  those between tiles 0.16 ns, more optimistically than flat timing
  (`make views-readback` on R25's views fails with 2 findings), since the
  tile's Liberty view carries no derate on the tile's own tree and its
  input's hold buffer. The top's repair gives the paths into a tile
  0.55 ns of margin (`flow/nerite_htf/eco/tile_view_margin_r25.tcl`).
- Power at 8% occupancy: 0.463 of full load against 0.45 (R25; R17 met it at 0.439 with the tile of R14) (`power_8pct`). Each tile's clock runs
  in nearly every cycle at that load, and the tiles give two thirds of the
  power.
- The top's clock insertion is about 4.8 ns against a quarter of the
  period (`top_clock`), since every register that faces a tile shares the
  tiles' latency.
- Gaps of the readout runs: `landing` covers a copy that lands 25 to 44
  cycles after the scheduled `cfg_rst_n` (the design lands at 33),
  `unwritten` does not place frame -1 third in the window, `release` does
  not read its events out or check `LOST`, and the bench accepts either
  outcome for the fifth accept of a stalled burst.
- The cell counts are about three times the specification's estimates.
  `ROWS` is 12, the nearest value.
- Mutant survivors that no test catches: in the tile's control group six
  clock-gate enables and content flags whose only effect is power
  (R25: 14 of 20 caught with the tile's own bench, which meets the bar;
  13 of 20, 65%, by the design's own bench alone, which is what binds at
  a release), in the top's two (18 of 20), and reset values that are
  overwritten before they are read. The bench does not look inside the
  design, so it cannot see a gate held open.

## Hand-off views

No release is made. The views are built by `make views` and not committed.
The tile's views of R25, which its sign-off judged, are built by
`make tile-views` and recorded in `runs/r25_tile_views.sha256`; the top's,
by `make top-views`, in `runs/r25_top_views.sha256`.
`make views VIEWS_RECORD=FILE` compares a new set (the LEF, netlists and
SDC must repeat exactly; GDS, Liberty and SPEF differences are listed).
`doc/integration.rst` lists the views with their corners.
`make views-readback` on R25's views fails with 2 findings: the tile's views read the paths from the top into a tile 0.54 ns (views +0.535 ns, flat -0.005 ns) and those between tiles 0.16 ns (+0.604 against +0.443 ns) more optimistically than flat timing.

| View | `htf_tile` (R25) | `nerite_htf` (R25) |
|---|---|---|
| GDS `6_final.gds` | `1572d88a97da1e0a` | `02e670aeba482ab5` |
| LEF | `ee020e08308cfe0c` | `2d5369fbecdf1eb7` |
| Liberty slow / fast / typical | `3780d7dffb82476f` / `781ca843f0792ea1` / `44acc0649f21f88b` | `962390a487d47de6` / `1b2601bc514db6f1` / `81b9c72f48ee851e` |
| Netlist `6_final.v` | `0d3cd158395750c2` | `93316d3c8e0fb925` |
| SPEF slow / fast | `c9e1ad85eef69388` / `24e6a171dc9fef39` | `4ef0db7389d1d609` / `505f39647e879e3b` |
| SDC func / shift | `38f843aa312836a1` / `0afb56c4ab4928f4` | `6a082782a2430d6f` / `0fdcad589afbdc73` (func_mode `121761096b737d96`) |

(first 16 hex digits of each SHA-256)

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
| `make tile-timing-eco` to `make tile-timing-eco4` | the tile's timing repair on the extracted routes in four rounds, failing paths only, the fourth buffering their weak drivers; the chain starts with the second round (`TILE_ECO2_FROM`) |
| `make tile-clock-eco`, `make tile-antenna-eco2` | the tile's clock round: a copy beside each clock buffer over 8 sinks (`flow/htf_tile/eco/clock_fanout.tcl`) and the last router violations' nets routed again, clock nets without their non-default rule; it repairs nothing |
| `make tile-clock-repair`, `make tile-antenna-eco3` | a repair round after the clock round, with the fourth round's settings; the tile's finish takes its antenna repair |
| `make tile-plan-views` | the tile's views from its antenna repair after round 4 (`TILE_PLAN_FROM`), which the top is laid out against; the top's GDS, sign-off and views take the final tile |
| `make top-short-eco` | routes again only the nets of the route repair's last shorts, with new guides and no repair; the finish takes it with `TOP_FINISH_FROM=5_5_short_eco` |
| `make top-timing-eco`, `make top-timing-eco2` | the top's timing repair in two rounds on the routed database: the buf_1 chains removed, the last route's shorts rerouted, weak drivers buffered; then an antenna repair (`make top-antenna-eco`, `TOP_FINISH_FROM=5_7_antenna_eco` finishes there, as R16 did) |
| `make top-timing-eco3`, `make top-antenna-eco2` | a third round with a 0.2 ns setup margin and its own antenna repair |
| `make top-timing-eco4`, `make top-antenna-eco3` | a fourth round that routes the clock and drive edits of `flow/nerite_htf/eco/clock_eco_r25.tcl` (the sorter's port registers toward the mean arrival, the tiles' `scan_mode` chain, a copy beside each driver that the timer finds over the fanout limit) and repairs nothing |
| `make top-timing-eco5`, `make top-antenna-eco4` | a fifth round that repairs on the fourth's extracted routes, with the SDC read again on the routed clock and 0.45 ns of setup margin at the tiles' clock pins for the repair alone, and first makes the hold buffers on the missing paths plain buffers where hold allows |
| `make top-timing-eco6`, `make top-antenna-eco5` | a sixth round that routes the port skew and drive edits of `flow/nerite_htf/eco/skew_eco_r25.tcl` for R25's layout (the feeder's early port registers delayed, late chain ends and the readout's output gate lifted up their tree, a buffer of their own for bank 1's SRAM clocks, three pins over their capacitance limit) and repairs nothing |
| `make top-timing-eco7`, `make top-antenna-eco6` | a seventh round that repairs as the fifth does; the finish takes its antenna repair (`TOP_FINISH_FROM=5_17_antenna_eco6`) |
| `make tile-antenna-eco`, `make top-antenna-eco` | antenna repair after the timing repair, in a session of its own |
| `make views` | GDS, LEF with antenna areas, Liberty (slow, typical, fast, one session a corner, without driving cells), netlist, SPEF for the slow and fast corners and SDC of both levels in `build/handoff`, with a SHA-256 manifest (`VIEWS_RECORD=FILE` compares) |
| `make views-readback` | the tile's views placed and timed in the top against flat timing, and a picture of the top's LEF |
| `make signoff` | `signoff run` at both levels, then the own checks |
| `make own-checks` | scan shift, four-state reset, clock-gate share, the cluster rule's own bench, power at 0%, 8% and 30%, flat timing and the remaining targets |

Edits written for earlier layouts stay in the tree outside the chain and
CI, and run at the commit named: the top's fourth-round edits for R16's
layout (`flow/nerite_htf/eco/clock_eco.tcl`) at commit `0e7071d` and those
for R23's (`flow/nerite_htf/eco/clock_eco_r23.tcl`) at commit `a802253`,
each with `make top-timing-eco4`; the tile's fifth round with useful skew
(`flow/htf_tile/eco/useful_skew.tcl`, `timing_eco5_pre.tcl`,
`make tile-timing-eco5`) and its sixth and seventh rounds for R22's port
skew (`port_skew.tcl`, `port_skew_far.tcl`, `make tile-skew-eco` and
`make tile-skew-eco2`) at commit `a802253`. `make top-short-eco` routes
again by default a net of R15's layout (`TOP_SHORT_NETS`).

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
