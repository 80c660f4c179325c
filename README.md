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

The routed top level (run R23, after the antenna repair of its fifth timing
repair round, as its sign-off judged it):
the L outline with its northeast notch, the four tiles in one column, tile
0 to the north, and the six SRAMs in three facing pairs under the notch,
with the top's Metal2 and Metal3 routes. `scripts/layout_picture.py` makes
the picture from the final DEF with KLayout.

**The design is not signed off on the present RTL.** The tile's checks
of its token copies and frame spacing now wait for the tile's first reset
(commit `a9d0b2a`): before it, in the top's gate-level runs from random
starts, they fired on the tiles' random power-up values and failed all 24
runs of R23's sign-off. The flag leaves no cell but renumbers the tile's
synthesized netlist, so both levels' layouts come again. The top's RTL
bench from three random starts and all ones passes 48 of 48 runs with the
flags (48 of 48 failed without), and the gate-level runs on a top netlist
synthesized with the tile as a black box pass 12 of 12 from every start.
The tile, laid out again (run R24), ends its full `signoff run` in
`SIGNOFF FAIL htf_tile` with 23 checks passed: setup met by +0.031 ns,
hold by +0.057 ns, port skew at 0.194 ns against 0.3, DRC on the kit's
main rules (1,281 s), equivalence and gate-level runs passed; one Metal2
short between a select net and a batch clock net fails routing and LVS,
and two clock buffers of selection's rank gate drive 16 sinks against 8;
the sixth and seventh repair rounds, written for R22's layout, lost setup
on it and are left out (`runs/r24_tile_check_flags.rst`). The top has not been
laid out on R24's tile: its fourth round's edits
(`flow/nerite_htf/eco/clock_eco_r23.tcl`) name the cells of R23's layout.

On the RTL before the flags, the tile's full `signoff run` (run R22) ended
in `SIGNOFF PASS htf_tile`, with setup met by +0.079 ns, hold by
+0.066 ns, port skew at 0.185 ns against 0.3, and every electrical limit,
routing, DRC on the kit's main rules (1,249 s), LVS, antennas,
equivalence, gate-level runs, coverage, mutants, power, IR drop and the
grid passing; the top on that tile (run R23) ended in
`SIGNOFF FAIL nerite_htf` with 29 checks passed and only the gate-level
runs failed: setup met by +0.077 ns, hold by +0.030 ns, port skew at
0.422 ns against 0.5 (0.659 against 1.2 in the shift mode), every
electrical limit, routing, DRC on the kit's main rules (3,124 s), LVS,
antennas, IR drop, bench, coverage, mutants and levels passed. Flat timing
of both netlists passed (run R23).
Every open item stands in `signoff/pending`.

Run R14's tile sign-off ended in `SIGNOFF OPEN htf_tile` with only slack
open (-0.250 ns at 53 of 9,964 endpoints). Run R18 revised the tile's RTL
and flow at the causes of its last misses, and run R19 laid the revised
tile out with its cells spaced for the repairs. Its full `signoff run`
(R19, commit `35243a7`) ended in `SIGNOFF OPEN htf_tile` with only slack
open: setup missed by 0.425 ns at 7 of 10,255 endpoints (TNS -0.91 ns),
from the frame token into track-back.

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

Run R15 took the top's clock and repair to the causes that R14's
sign-off showed: a copy of a tap's buffer that kept a tile control's
registers 4 ns early, moved clock pins over the fanout limit, clock wires
estimated at 2.5 ohm/um where the routed trunk runs on Metal3 and Metal4,
the root gate driving the
tile's 150 fF clock pin alone, and slew under the library's limit that the
timing repair never buffers. Setup at sign-off went from -1.968 to
-0.778 ns, hold from -1.975 to -0.096 ns and port skew from 1.169 to
0.659 ns, and power measured on the netlists that sign-off judged is 0.098 of full
load with empty frames. A fifth tile repair round with useful skew read
-0.125 ns at sign-off but broke the tile's port skew limit, and is not
taken (`runs/r15_clock_causes_useful_skew.rst`).

Run R16 estimated the top's signal wires at Metal4's values, where the
platform's 2.07 ohm/um had made the tree stage string buffers along the
long wires from the feeder to the SRAM rings into the channel between
tiles 2 and 3, and buffered each tile output that drives a long wire at its
pin. The global route then had no overflow (R15: 28), the detailed route
and its repair no violation, and LVS no short. Two timing repair rounds on
the routed database, each rerouted without a violation, and an antenna
repair after them took setup at sign-off from -0.778 (R15) to -0.110 ns
and hold from -0.096 ns to met (`runs/r16_wire_estimate_tile_outputs.rst`).

Run R17 gave the top's routed database a fourth and a fifth timing repair
round at the causes that R16's sign-off showed. The rounds now read the
functional SDC on the routed clock, so that the port delays refer to the
register that sign-off picks; a scripted edit delays the early port
registers' clock subtrees with small buffers, gives the clock drivers over
the fanout limit a copy beside them, chains buffers up the tiles'
`scan_mode` pins and buffers the flops on long wires; the repair sees the
paths into a tile with the 0.45 ns by which the tile's views read them
optimistically; and the fifth round turns the hold buffers on the paths
that still missed into plain buffers where hold allows. Setup at sign-off
went from -0.110 ns to +0.094 ns, port skew from 0.754 to 0.446 ns, and
the slew, capacitance, fanout and clock slew misses to none
(`runs/r17_routed_clock_balance.rst`).

Run R18 changed the tile at the causes of its last setup misses. Each
cluster unit keeps its own copy of the token bits that pick its batch, the
paths from the first two batches' results into selection have three and two
cycles, guarded by an assertion on the frame spacing (`make frame-spacing`),
and each unit now works on neighbouring columns instead of columns spread
over the tile. The flow keeps `sg13g2_buf_1` out of the tile, as at the
top, and reads the constraints again after scan replacement, which had
emptied the multicycle paths. At the global route the repair's own figure
went from -0.694 ns on the first revision to -0.038 ns (4 endpoints), with
no overflow, but the stage ended at -0.662 ns once the legalizer had placed
the repair's cells. The routed tile stood at -0.663 ns before any repair
round (R12's: -0.937 ns), the first round's legalizer moved resized cells up
to 98 um (-4.957 ns), and the second round stopped on `RSZ-0074`
(`runs/r18_cluster_locality.rst`).

Run R19 found the cause of those losses in the cluster units' full
regions: the legalizer had no free sites near the cells that the repairs
resized or added. The global placer now spaces each cell by a site on each
side, which took the global route from -0.662 to -0.101 ns with the same
RTL, and the detailed route from 1 h 34 min to 49 min. The repair rounds on
the routed database keep a resized or new cell in place where its
neighbours have slack to yield, and undo a resize that would still move its
cell far. The routed tile read -0.487 ns before its repair rounds. A first
sign-off after the fourth read -0.388 ns at 27 endpoints, with one flop
over its capacitance limit. The fourth round now buffers such drivers, and
the sign-off on it reads -0.425 ns at 7 endpoints (TNS -0.91 ns) with every
electrical limit met (`runs/r19_placement_padding.rst`).

Runs R20 and R21 changed the tile at the causes of R19's last misses. Each
of track-back's four trace units keeps its own copy of the token bit that
picks its slot half (R20, commit `093d606`); the paths from these copies
into the offset registers of slots 0 to 3 have two cycles, guarded by an
assertion; and the tree's and global route's repairs aim 0.3 ns above the
limit and repair slew and capacitance with margins (R21, commit
`b949b39`). The global route went from -0.090 ns (R20) to +0.173 ns
(R21), and the routed tile from -0.597 to -0.399 ns before its repair
rounds. The repair's first round loses in each layout, through fanout
buffers that it sizes before their nets are routed, on nets that antenna
diodes took over 8 loads; the chain now starts with the second round. R21's
fourth round read -0.052 ns at 3 endpoints on its own extraction.
Its full `signoff run` (R21) reads setup at -0.052 ns on 3 of 10,267
endpoints (TNS -0.11 ns), one flop's paths from batch 2's results into
selection, with hold (+0.066 ns) and every electrical limit met, and fails
the tile's port skew by 2 ps (0.302 ns against 0.3, at 2 of 3,394 port
registers): `SIGNOFF FAIL htf_tile`, with 25 checks passed, clocks failed
and slack open. The route still adds 0.4 to 0.6 ns to the global route's
worst path: the tile's routed wires carry 1.2 to 1.75 times the
capacitance that the platform's layer values estimate
(`runs/r20_token_copies.rst`).

Run R22 built the tile again from synthesis on a new machine, from the
committed RTL and flow, and every stage up to the fourth repair round gave
R21's figures exactly. In the tile's functional mode `scan_en` reaches
every flop, so sign-off holds all 3,394 flops within 0.3 ns of their mean
clock arrival, and `beat_threshold[2]` and `rst_retimed`, beside the clock
pin on the east edge, hang about 700 um from the leaf that feeds them. A
sixth repair round lifts the clock drivers of late flops a level up the
tree and repairs aimed 0.1 ns above the limit: its sign-off met setup
(+0.091 ns) but still read the port skew at 0.306 ns, since the long wire
then slowed the upper driver's edge. A seventh round gives that far wire a
buffer of its own higher up the tree, and its sign-off ends in
`SIGNOFF PASS htf_tile` (`runs/r22_port_skew.rst`,
`doc/images/htf_tile_routed.png`).

Run R23 laid the top out again from synthesis on the present RTL and the
tile of R22. Its detailed route ended clean in 42 minutes. Of the five
repair rounds on the routed database, the second made the trigger reset's
tree stronger, where the first round's fanout repair had hung small
buffers (recovery -1.470 to +0.102 ns). A run of the command on the second
round read the port registers of the feeder, the sorter and the readout
up to 0.76 ns before the mean arrival, three clock drivers over the fanout
limit and slew over the limit at the tiles' `scan_mode` pins and three
SRAM pins. The fourth round's edits, written for this layout
(`flow/nerite_htf/eco/clock_eco_r23.tcl`), delay those registers' clock
subtrees, split the drivers and buffer the pins, and the round routes them
without repairing, since a repair in the same session, on nets that still
carried their old parasitics, had inserted 421 hold buffers; the fifth
round then repairs on their extracted routes. The sign-off on it fails
only the gate-level runs, on the tile's assertions before the first reset
(`runs/r23_top_present_rtl.rst`).

The RTL was frozen at commit `1d5ab44`. A later change to `rtl/` gives its
reason in its commit: a report, a design review finding or a failing test
(`ea787df`, two assertion flags start cleared; `a9d0b2a`, the tile's
checks wait for its first reset; `5e75881`, the top's
revision; `3180a92` and `617c94a`, the tile's revision of R18; `093d606`
and `b949b39`, track-back's token copies and their assertions, R20 and
R21; `9412797`, the readout's frame -1 after a trigger reset and the
alignment of accepts with their own cycle, with the bench runs
`unwritten`, `release` and `landing` that fail without it). The freeze is
declared again once both levels are signed off on the present RTL.

## Targets and results

Figures that rest on placement parasitics are marked as estimates.

| Target (specification) | Result | Source |
|---|---|---|
| Trigger clock 120 MHz, slow corner, OCV 5%, 0.25 ns | tile +0.031 ns on the present RTL (R24 full sign-off, which fails on a short and two clock fanouts); tile +0.079 ns (R22, full sign-off, routed, extracted, met); top +0.077 ns (R23, full sign-off on the antenna repair after five timing repair rounds, the tile of R22 and the present RTL, met) | R22, R23 |
| Hold at the fast corner | tile +0.066 ns (R22, met); top +0.030 ns (R23 sign-off, met) | R22, R23 |
| One frame every 5 cycles | 5.00 cycles | bench `test=workload` |
| Latency at most 24 cycles | 24 cycles | bench `test=workload` |
| Tiles start at 52% utilization | 52.0% at the floorplan (679,683 of 1,307,337 um2) | R07 |
| Channels at most 40 um | 37.8 um between tiles | R06, `check_floorplan` |
| L outline, notch about 40% | 40.0% of the width, 40.0% of the height; die 2920.80 x 4917.78 um | R13 |
| Pin edges | every pin on its edge, `seg_hits` and `win_hits` in phi order | R06, `check_floorplan` |
| Scan chains of at most about 1,200 flops | tile 8 of 424 to 425, top 4 of 997 to 998 and 1 of 230; every flop on a chain, every chain shifts | R22, R23, `make scan-shift` on the final netlists |
| No control output unknown after reset | none on the RTL and on the final netlists | R22, R23, `make xcheck` and `make xcheck-rtl` |
| At least 90% of flops behind clock gates | 95.5% over the chip (tile 95.7%, top 94.7%) | R22, R23, `make gate-share` on the final databases |
| Power with empty frames at most 15% of full load | 0.092 of full load: 16.07 of 175.43 mW (met) | R23, `make power` on the top and tile that R23's and R22's sign-offs judged, extracted parasitics |
| Power at 8% occupancy at most 45% of full load | 0.460 of full load: 80.62 mW (missed; R17: 0.439 on the tile of R14; `power_8pct`) | R23, as above |
| Line and branch coverage 90% | top 100% / 97.95% (R23 sign-off), tile 100% / 98.7% (R22 sign-off) | R22, R23 |
| Mutants caught (26 of 30, 14 of 20 in control) | top 30 / 15 (R23 sign-off; the present RTL's draw: both groups met), tile 29 / 14 (R22); the present RTL's tile draw catches 13 of 20 in control (missed, `htf_tile:mutants:control`) | R22, R23, `make ci-function` |
| About 18,000 cells a tile | 54,662 at ROWS 12, 50% of the locked plan of 110,000 (open against the estimate) | R12 |
| About 11,000 cells at the top | 24,406 cells, buffers and ties aside (R23 sign-off; R15 to R17: 24,370) (open against the estimate) | R23 |
| Static IR drop 2.0% tile, 1.0% top | tile 0.083% (sign-off, ideal supplies on its Metal5 pins, R09); top 0.075% VSS, 0.076% VDD (sign-off, R23) | R09, R23 |
| DRC and LVS | tile: clean (R22 sign-off, the kit's main rules in 1,249 s); top: routing, DRC on the kit's main rules (3,124 s) and LVS clean (R23 full sign-off) | R22, R23 |
| Gate-level runs from random starts | top 0 of 24 on R23's netlists with the old RTL (the tile's checks fired before the first reset); with the checks' reset flags, 12 of 12 on a top netlist synthesized with the tile as a black box, the final netlist not yet laid out (`top_signoff`); tile 18 of 18 (R22) | R22, R23, R24 |
| Flat timing across the hierarchy | setup +0.077 ns at the slow corner (top into tiles +0.128, tiles into the top +0.433, tile to tile +0.940, inside a tile +0.104); hold +0.030 ns at the fast corner; the shift mode passes (met) | R23, `make flat-timing` on both levels' sign-off netlists and parasitics |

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
(`runs/r14_repair_rounds_channels.rst`). R15's top figures come from the
flow of commits `7609d00` to `ab9f4cf`, whose flow scripts for the stages
that ran are those of `ab9f4cf`, with R14's tile, and its tile
round from `d1d1bd9` (`runs/r15_clock_causes_useful_skew.rst`). R16's top
figures come from the flow of commit `d7fb2e4` to the global route and the
repair rounds and finish of the commit that records them, with R14's tile
(`runs/r16_wire_estimate_tile_outputs.rst`). R17's top figures come from
R16's database up to its third repair round and the flow of commits
`fe6f70b` and `472a1f3` for the fourth and fifth rounds and the finish,
with R14's tile (`runs/r17_routed_clock_balance.rst`). The RTL of both is
that of R13. R18's figures come from the tile RTL and flow of commits
`3180a92` to `617c94a` (`runs/r18_cluster_locality.rst`). R20's figures
come from the tile RTL and flow of commit `093d606`, and R21's from
`b949b39` to the global route and the repair rounds and antenna repair of
the commit that records them (`runs/r20_token_copies.rst`). R22's come
from the tile RTL and flow of commit `98e62f1` through the sixth round and
of the commit that records them for the seventh round, the antenna
repair, the finish and the sign-off (`runs/r22_port_skew.rst`). R23's come
from the top RTL of commit `9412797`, the flow of commit `8367107` up to
the third repair round and that of `80baab3` for the fourth and fifth
rounds, the antenna repairs, the finish, the views and the sign-off, with
R22's tile (`runs/r23_top_present_rtl.rst`).

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`,
DR-1 to DR-28); the RTL of both levels, with the top's revision of R12; the
reference model and a self-checking testbench of twelve runs, with directed
cases for the root clock gates and for the readout after resets, that
passes on the RTL at both levels, with coverage and mutants in CI; constraints for the `func` and `shift` modes;
the tile's and the top's layouts on the RTL before the checks' reset
flags, the tile signed off (R22) and the top passing every check of its
sign-off but the gate-level runs (R23), with flat timing of both levels;
the project's own checks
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
- Sign-off of both levels on the present RTL (`top_signoff`). The tile's
  checks wait for its first reset, and the top's gate-level runs pass on
  a synthesized top netlist (12 of 12; the final netlist waits for the
  top's layout). The tile is laid out again
  (R24): its sign-off meets setup (+0.031 ns), hold (+0.057 ns), port
  skew, DRC, equivalence and gate-level runs, but fails on one Metal2
  short between a select net and a batch clock net (routing, LVS) and on
  two rank-clock buffers over the fanout limit (16 against 8), and its
  sixth and seventh rounds do not fit the new layout. The top is still to be laid out on R24's tile, with new
  fourth-round edits. The tile's control mutants now catch 13 of 20
  (`htf_tile:mutants:control`), all seven survivors in the clear logic of
  the power-saving clock gates. The top's clock insertion is about 5.0 ns against a quarter of
  the period (`top_clock`), since every register that faces a tile shares
  the tiles' latency.
- Power at 8% occupancy: 0.460 of full load against 0.45 (`power_8pct`,
  R23; R17 met it at 0.439 with the tile of R14). Each tile's clock runs
  in nearly every cycle at that load, and the tiles give two thirds of the
  power.
- The tiles' views read the paths from the top into a tile 0.46 ns, and
  those between tiles 0.17 ns, more optimistically than flat timing
  (`make views-readback` on R23's views fails with 3 findings), since the
  tile's Liberty view carries no derate on the tile's own tree and input
  path. Flat timing passes; the top's repair rounds give the paths into a
  tile that margin.
- Gaps of the readout runs: `landing` covers a copy that lands 25 to 44
  cycles after the scheduled `cfg_rst_n` (the design lands at 33),
  `unwritten` does not place frame -1 third in the window, `release` does
  not read its events out or check `LOST`, and the bench accepts either
  outcome for the fifth accept of a stalled burst.
- The cell counts are about three times the specification's estimates.
  `ROWS` is 12, the nearest value.
- Mutant survivors that no test catches (R13): clock-gate enables and
  content flags whose only effect is power (among them a root gate held
  open), which the bench cannot see because it does not look inside the
  design, and reset values that are overwritten before they are read.

## Hand-off views

No release is made: the top is not signed off. The views are built by
`make views` and not committed. The tile's views of R22, which its
sign-off judged, are built by `make tile-views`;
`runs/r22_tile_views.sha256` records their SHA-256, and
`make views VIEWS_RECORD=FILE` compares a new set (the LEF, netlists and
SDC must repeat exactly; GDS, Liberty and SPEF differences are listed). The
top's views of R23, which its sign-off judged, are built by
`make top-views` and recorded in `runs/r23_top_views.sha256`.
`doc/integration.rst` lists the views with their corners.
`make views-readback` on R23's views fails with 3 findings: the tile's
views read the paths from the top into a tile 0.46 ns (views 0.587 ns,
flat 0.127 ns), and those between tiles 0.17 ns, more optimistically than
flat timing, and hold into a tile 0.06 ns.

| View | `htf_tile` (R22) | `nerite_htf` (R23) |
|---|---|---|
| GDS `6_final.gds` | `35787e0893497ce8` | `97285ae62a5e9f1b` |
| LEF | `0477c50fdd091391` | `83179c1081711704` |
| Liberty slow / fast / typical | `80dbd8792e40c418` / `5dc4e0872aaf9363` / `ec742b00bd59eb58` | `ef6b26fbda99c08c` / `cd9b309ef8409ba1` / `8cc4ca84fd31cb9b` |
| Netlist `6_final.v` | `40dbd77d1f7e7a76` | `4795d133017baffd` |
| SPEF slow / fast | `4815c8f3d173564f` / `0f51c50a8b3875ff` | `7b201d3b3c65b8da` / `64a96d25005800dd` |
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
| `make tile-skew-eco` | a sixth round: the clock drivers of flops late against the mean lifted a level up the tree (`flow/htf_tile/eco/port_skew.tcl`), then the fourth round's repairs aimed 0.1 ns above the limit; its antenna repair and sign-off were R22's first |
| `make tile-skew-eco2` | a seventh round: a new `sg13g2_buf_16` higher up the tree for each far-sink clock buffer behind a flop still 0.2 ns late (`flow/htf_tile/eco/port_skew_far.tcl`), then the same repairs at no setup margin; the tile's finish takes the antenna repair after it (`TILE_ANTENNA_FROM`) |
| `make tile-timing-eco5` | a fifth tile round that takes the token flops' and batch gates' clocks earlier (useful skew); not in the chain, since it breaks the tile's port skew (R15) |
| `make top-short-eco` | routes again only the nets of the route repair's last shorts, with new guides and no repair; the finish takes it with `TOP_FINISH_FROM=5_5_short_eco` |
| `make top-timing-eco`, `make top-timing-eco2` | the top's timing repair in two rounds on the routed database: the buf_1 chains removed, the last route's shorts rerouted, weak drivers buffered; then an antenna repair (`make top-antenna-eco`, `TOP_FINISH_FROM=5_7_antenna_eco` finishes there, as R16 did) |
| `make top-timing-eco3`, `make top-antenna-eco2` | a third round with a 0.2 ns setup margin and its own antenna repair |
| `make top-timing-eco4`, `make top-antenna-eco3` | a fourth round that routes the clock and drive edits of `flow/nerite_htf/eco/clock_eco_r23.tcl` for R23's layout (port registers toward the mean arrival, copies of the clock drivers over the fanout limit, the tiles' `scan_mode` chain, three SRAM drivers) and repairs nothing |
| `make top-timing-eco5`, `make top-antenna-eco4` | a fifth round that repairs on the fourth's extracted routes, with the SDC read again on the routed clock and 0.45 ns of setup margin at the tiles' clock pins for the repair alone, and first makes the hold buffers on the missing paths plain buffers where hold allows; the finish takes its antenna repair (`TOP_FINISH_FROM=5_13_antenna_eco4`) |
| `make tile-antenna-eco`, `make top-antenna-eco` | antenna repair after the timing repair, in a session of its own |
| `make views` | GDS, LEF with antenna areas, Liberty (slow, typical, fast, one session a corner, without driving cells), netlist, SPEF for the slow and fast corners and SDC of both levels in `build/handoff`, with a SHA-256 manifest (`VIEWS_RECORD=FILE` compares) |
| `make views-readback` | the tile's views placed and timed in the top against flat timing, and a picture of the top's LEF |
| `make signoff` | `signoff run` at both levels, then the own checks |
| `make own-checks` | scan shift, four-state reset, clock-gate share, the cluster rule's own bench, power at 0%, 8% and 30%, flat timing and the remaining targets |

Edits written for an earlier layout stay in the tree outside the chain and
CI: the fourth round's clock and drive edits for R16's layout
(`flow/nerite_htf/eco/clock_eco.tcl`) run at commit `0e7071d` with
`make top-timing-eco4`, and `make top-short-eco` routes again by default a
net of R15's layout (`TOP_SHORT_NETS`).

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
