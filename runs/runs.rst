Runs
====

One row per run that decided something. Timing is the slow corner, setup,
with 5% OCV and 0.25 ns uncertainty. Hold, overflow and DRC stay empty
until a run reaches the clock tree and routing.

===  ==========  ==========  ========  ========  ========  ======  ========  ===  ==========  ==========================
Run  Level       Stage       ROWS      WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)  Record
===  ==========  ==========  ========  ========  ========  ======  ========  ===  ==========  ==========================
R01  htf_tile    synthesis   12/16/20                                             512,119     r01_trial_synthesis
R02  htf_tile    placement   16        -1.13     -113.8                           n/a         r02_tile_place_rows16
R03  htf_tile    placement   12        -0.023    -0.140                           768,083     r03_placement_rows12
R03  nerite_htf  placement   12        -0.008    -0.050                           6,664,690   r03_placement_rows12
R04  nerite_htf  floorplan   12                                                   n/a         r04_top_metal5_straps
R05  htf_tile    global rte  12        -0.057    -0.469            958            n/a         r05_tile_congestion
R06  nerite_htf  global rte  12        0.002     0.000             19,904         n/a         r06_top_congestion
R07  htf_tile    det. route  12        -0.421    -17.3     0.05    0         17   n/a         r07_first_full_pass
R08  nerite_htf  global rte  12        -0.234    -0.34             1,594     175  n/a         r08_top_macro_crossings
R08  htf_tile    det. route  12                                    0         425  n/a         r08_top_macro_crossings
R09  htf_tile    sign-off    12        -1.340    -140.7    -0.015  0         37   833,993     r09_first_signoff
R09  nerite_htf  sign-off    12        -9.911    -1358     -0.525  1,594     n/a  n/a         r09_first_signoff
R10  nerite_htf  sign-off    12        -9.911    -1357     -0.525  1,594     n/a  677,660     r10_top_signoff_timing_eco
R10  htf_tile    timing ECO  12        -2.287    -233.3    -0.157            8                r10_top_signoff_timing_eco
R10  nerite_htf  timing ECO  12        -6.392    -832.9    0.031             80               r10_top_signoff_timing_eco
R10  nerite_htf  ECO rnd 2   12        -6.268    -100.6    0.013             80               r10_top_signoff_timing_eco
R11  htf_tile    sign-off    12        -1.342    -141.0    -0.025  0         31   n/a         r11_signoff_after_repairs
R11  nerite_htf  sign-off    12        -6.268    -100.5    0.041             n/a  n/a         r11_signoff_after_repairs
R12  htf_tile    global rte  12        -0.244    -8.1              0                          r12_revision_and_regrid
R12  htf_tile    det. route  12                                    0         49               r12_revision_and_regrid
R12  htf_tile    route rep.  12                                              0                r12_revision_and_regrid
R12  htf_tile    sign-off    12        -0.937    -41.3     -0.027  0         0    815,586     r12_revision_and_regrid
R12  nerite_htf  clock tree  12        -1.979    -289.0    0.050                              r12_revision_and_regrid
R12  nerite_htf  global rte  12                                    17,005                     r12_revision_and_regrid
R13  htf_tile    timing ECO  12        -1.307    -60.2     0.051             0                r13_regions_clock_balance
R13  htf_tile    ECO rnd 3   12        -0.441    -6.7      0.051             0                r13_regions_clock_balance
R13  htf_tile    sign-off    12        -0.442    -6.67     0.053   0         0    816,890     r13_regions_clock_balance
R13  nerite_htf  clock tree  12        -4.126    -25.2     0.050                              r13_regions_clock_balance
R13  nerite_htf  global rte  12        -4.680    -278.1            198                        r13_regions_clock_balance
R13  nerite_htf  det. route  12                                    198       75                r13_regions_clock_balance
R14  htf_tile    ECO rnd 4   12        -0.249    -6.03     0.051             0                r14_repair_rounds_channels
R14  htf_tile    sign-off    12        -0.250    -5.08     0.052   0         0    820,690     r14_repair_rounds_channels
R14  nerite_htf  route rep.  12        -4.060              -0.587            20               r14_repair_rounds_channels
R14  nerite_htf  sign-off    12        -4.083    -141.0    -0.610  198       n/a  696,660     r14_repair_rounds_channels
R14  nerite_htf  global rte  12        -2.406    -16.9             0                          r14_repair_rounds_channels
R14  nerite_htf  det. route  12                                    0         1                r14_repair_rounds_channels
R14  nerite_htf  sign-off    12        -1.968    -99.7     -1.975  0         0    706,510     r14_repair_rounds_channels
R14  nerite_htf  timing ECO  12        -0.965    -21.1     -0.143            124              r14_repair_rounds_channels
R14  nerite_htf  antenna     12                                              186              r14_repair_rounds_channels
R15  htf_tile    ECO rnd 5   12        -0.120    -0.87     0.044             0                r15_clock_causes_useful_skew
R15  htf_tile    sign-off    12        -0.125    -0.765    0.047   0         0    n/a         r15_clock_causes_useful_skew
R15  nerite_htf  clock tree  12        -1.438    -62.5     0.050                              r15_clock_causes_useful_skew
R15  nerite_htf  global rte  12        -0.657              -0.322  28                         r15_clock_causes_useful_skew
R15  nerite_htf  det. route  12                                    28        28               r15_clock_causes_useful_skew
R15  nerite_htf  route rep.  12        -0.789    -21.7     -0.103            1                r15_clock_causes_useful_skew
R15  nerite_htf  sign-off    12        -0.778    -19.0     -0.096  28        1    759,404     r15_clock_causes_useful_skew
R16  nerite_htf  clock tree  12        -0.05                                                  r16_wire_estimate_tile_outputs
R16  nerite_htf  global rte  12        -0.649              -0.033  0                          r16_wire_estimate_tile_outputs
R16  nerite_htf  det. route  12                                    0         0                r16_wire_estimate_tile_outputs
R16  nerite_htf  route rep.  12        -1.055              -0.218            0                r16_wire_estimate_tile_outputs
R16  nerite_htf  timing ECO  12        -1.167    -15.55    0.050             0                r16_wire_estimate_tile_outputs
R16  nerite_htf  ECO rnd 2   12        0.055     0.000     0.044             0                r16_wire_estimate_tile_outputs
R16  nerite_htf  antenna     12                                              0                r16_wire_estimate_tile_outputs
R16  nerite_htf  sign-off    12        -0.110    -0.143    0.044   0         0    727,050     r16_wire_estimate_tile_outputs
R17  nerite_htf  ECO rnd 4   12        -0.307    -0.515    0.021             0                r17_routed_clock_balance
R17  nerite_htf  antenna     12                                              0                r17_routed_clock_balance
R17  nerite_htf  sign-off    12        -0.058    -0.070    0.015   0         n/a               r17_routed_clock_balance
R17  nerite_htf  ECO rnd 5   12        -0.303    -0.303    0.028             0                r17_routed_clock_balance
R17  nerite_htf  antenna     12                                              0                r17_routed_clock_balance
R17  nerite_htf  sign-off    12        0.094     0.000     0.024   0         0    728,883     r17_routed_clock_balance
R18  htf_tile    global rte  12        -0.273    -10.3     0.054   0                          r18_cluster_locality
R18  htf_tile    global rte  12        -0.715    -33.7     0.053   0                          r18_cluster_locality
R18  htf_tile    global rte  12        -0.694    -19.9     0.052   0                          r18_cluster_locality
R18  htf_tile    global rte  12        -0.038    -7.3      0.058   0                          r18_cluster_locality
R18  htf_tile    det. route  12                                    0         237              r18_cluster_locality
R18  htf_tile    route rep.  12                                              0                r18_cluster_locality
R18  htf_tile    timing ECO  12        -4.957              0.054             0                r18_cluster_locality
R19  htf_tile    timing ECO  12        -1.511    -117.0    0.055             0                r19_placement_padding
R19  htf_tile    global rte  12        -0.891              0.051   0                          r19_placement_padding
R19  htf_tile    global rte  12        -0.101              0.051   0                          r19_placement_padding
R19  htf_tile    det. route  12                                    0         0                r19_placement_padding
R19  htf_tile    route rep.  12                                              0                r19_placement_padding
R19  htf_tile    timing ECO  12        -0.610    -7.6      0.060             0                r19_placement_padding
R19  htf_tile    ECO rnd 2   12        -0.365    -2.9      0.060             0                r19_placement_padding
R19  htf_tile    ECO rnd 3   12        -0.349    -2.7      0.060             0                r19_placement_padding
R19  htf_tile    ECO rnd 4   12        -0.391    -4.2      0.060             0                r19_placement_padding
R19  htf_tile    antenna     12                                              0                r19_placement_padding
R19  htf_tile    sign-off    12        -0.388    -3.892    0.114   0         0    n/a         r19_placement_padding
R19  htf_tile    ECO rnd 4   12        -0.417    -0.9      0.060             0                r19_placement_padding
R19  htf_tile    antenna     12                                              0                r19_placement_padding
R19  htf_tile    sign-off    12        -0.425    -0.905    0.113   0         0    n/a         r19_placement_padding
R20  htf_tile    global rte  12        -0.090              0.050   0                          r20_token_copies
R20  htf_tile    det. route  12                                    0         0                r20_token_copies
R20  htf_tile    route rep.  12        -0.597    -16.5     0.051             0                r20_token_copies
R20  htf_tile    timing ECO  12        -0.805    -19.1     0.051             0                r20_token_copies
R20  htf_tile    ECO rnd 2   12        -0.398    -3.8      0.051             0                r20_token_copies
R20  htf_tile    ECO rnd 3   12        -0.407    -5.0      0.051             0                r20_token_copies
R20  htf_tile    ECO rnd 4   12        -0.421    -8.4      0.052             0                r20_token_copies
R20  htf_tile    antenna     12                                              0                r20_token_copies
R20  htf_tile    sign-off    12        -0.421    -8.186    0.052   0         0    n/a         r20_token_copies
R21  htf_tile    global rte  12        0.173               0.059   0                          r20_token_copies
R21  htf_tile    det. route  12                                    0         5                r20_token_copies
R21  htf_tile    route rep.  12        -0.399    -3.5      0.065             0                r20_token_copies
R21  htf_tile    timing ECO  12        -0.728    -36.0     0.065             0                r20_token_copies
R21  htf_tile    ECO rnd 2   12        -0.728    -36.0     0.065             0                r20_token_copies
R21  htf_tile    ECO rnd 3   12        -0.188    -0.4      0.065             0                r20_token_copies
R21  htf_tile    ECO rnd 4   12        -0.052    -0.1      0.065             0                r20_token_copies
R21  htf_tile    antenna     12                                              0                r20_token_copies
R21  htf_tile    sign-off    12        -0.052    -0.113    0.066   0         0    n/a         r20_token_copies
R22  htf_tile    global rte  12        0.173               0.059   0                          r22_port_skew
R22  htf_tile    det. route  12                                    0         5                r22_port_skew
R22  htf_tile    route rep.  12        -0.399    -3.5      0.065             0                r22_port_skew
R22  htf_tile    ECO rnd 2   12        -0.728    -36.0     0.065             0                r22_port_skew
R22  htf_tile    ECO rnd 3   12        -0.188    -0.4      0.065             0                r22_port_skew
R22  htf_tile    ECO rnd 4   12        -0.052    -0.1      0.065             0                r22_port_skew
R22  htf_tile    ECO rnd 6   12        0.090     0.000     0.055             0                r22_port_skew
R22  htf_tile    antenna     12                                              0                r22_port_skew
R22  htf_tile    sign-off    12        0.091     0.000     0.050   0         0    832,463     r22_port_skew
R22  htf_tile    ECO rnd 7   12        0.078     0.000     0.065             0                r22_port_skew
R22  htf_tile    antenna     12                                              0                r22_port_skew
R22  htf_tile    sign-off    12        0.079     0.000     0.066   0         0    832,463     r22_port_skew
R23  nerite_htf  clock tree  12        -0.13     -0.13                                        r23_top_present_rtl
R23  nerite_htf  global rte  12        -0.598    -0.6              0                          r23_top_present_rtl
R23  nerite_htf  det. route  12                                    0         0                r23_top_present_rtl
R23  nerite_htf  route rep.  12        -1.091    -17.9     -0.062            0                r23_top_present_rtl
R23  nerite_htf  timing ECO  12        -1.470    -12.4     0.048             0                r23_top_present_rtl
R23  nerite_htf  ECO rnd 2   12        0.102     0.000     0.051             0                r23_top_present_rtl
R23  nerite_htf  antenna     12                                              0                r23_top_present_rtl
R23  nerite_htf  ECO rnd 3   12        0.216     0.000     0.051             0                r23_top_present_rtl
R23  nerite_htf  antenna     12                                              0                r23_top_present_rtl
R23  nerite_htf  ECO rnd 4   12        -0.088    -0.2      -0.083            0                r23_top_present_rtl
R23  nerite_htf  antenna     12                                              0                r23_top_present_rtl
R23  nerite_htf  ECO rnd 5   12        0.083     0.000     0.050             0                r23_top_present_rtl
R23  nerite_htf  antenna     12                                              0                r23_top_present_rtl
R23  nerite_htf  sign-off    12        0.077     0.000     0.030   0         0    721,534     r23_top_present_rtl
R24  htf_tile    global rte  12        0.125                         0                          r24_tile_check_flags
R24  htf_tile    det. route  12                                    0         12               r24_tile_check_flags
R24  htf_tile    route rep.  12        -0.215    -1.8      0.013             3                r24_tile_check_flags
R24  htf_tile    ECO rnd 2   12        -0.613    -2.7      0.052             3                r24_tile_check_flags
R24  htf_tile    ECO rnd 3   12        -0.172    -0.2      0.052             3                r24_tile_check_flags
R24  htf_tile    ECO rnd 4   12        0.010     0.000     0.051             3                r24_tile_check_flags
R24  htf_tile    ECO rnd 6   12        -0.342    -0.4      -0.004            0                r24_tile_check_flags
R24  htf_tile    ECO rnd 7   12        -0.940    -22.2     0.046             0                r24_tile_check_flags
R24  htf_tile    antenna     12                                              7                r24_tile_check_flags
R24  htf_tile    sign-off    12        0.031     0.000     0.057   0         2    829,740     r24_tile_check_flags
R25  htf_tile    clock ECO   12        -0.006    -0.006    0.051             0                r25_both_levels_present_rtl
R25  htf_tile    antenna     12                                              0                r25_both_levels_present_rtl
R25  htf_tile    sign-off    12        -0.006    -0.006    0.057   0         0    829,830     r25_both_levels_present_rtl
R25  htf_tile    clock rep.  12        0.010     0.000     0.051             0                r25_both_levels_present_rtl
R25  htf_tile    antenna     12                                              0                r25_both_levels_present_rtl
R25  htf_tile    sign-off    12        0.031     0.000     0.057   0         0    830,389     r25_both_levels_present_rtl
R25  nerite_htf  clock tree  12        0.014     0.000     0.050                              r25_both_levels_present_rtl
R25  nerite_htf  global rte  12        -0.610    -1.0      -0.002  0                          r25_both_levels_present_rtl
R25  nerite_htf  det. route  12                                    0         0                r25_both_levels_present_rtl
R25  nerite_htf  route rep.  12        -0.792    -7.6      -0.128            0                r25_both_levels_present_rtl
R25  nerite_htf  timing ECO  12        -1.425    -17.4     0.034             0                r25_both_levels_present_rtl
R25  nerite_htf  ECO rnd 2   12        -0.075    -0.075    0.040             0                r25_both_levels_present_rtl
R25  nerite_htf  antenna     12                                              0                r25_both_levels_present_rtl
R25  nerite_htf  ECO rnd 3   12        -1.043    -5.4      0.051             0                r25_both_levels_present_rtl
R25  nerite_htf  antenna     12                                              0                r25_both_levels_present_rtl
R25  nerite_htf  ECO rnd 4   12        -0.795    -1.7      -0.032            0                r25_both_levels_present_rtl
R25  nerite_htf  antenna     12                                              0                r25_both_levels_present_rtl
R25  nerite_htf  ECO rnd 5   12        0.037     0.000     0.052             0                r25_both_levels_present_rtl
R25  nerite_htf  antenna     12                                              0                r25_both_levels_present_rtl
R25  nerite_htf  sign-off    12        0.060     0.000     0.048   0         0    727,030     r25_both_levels_present_rtl
R25  nerite_htf  ECO rnd 6   12        -0.266    -0.54     -0.034            0                r25_both_levels_present_rtl
R25  nerite_htf  antenna     12                                              0                r25_both_levels_present_rtl
R25  nerite_htf  ECO rnd 7   12        -0.032    -0.032    0.052             0                r25_both_levels_present_rtl
R25  nerite_htf  antenna     12                                              0                r25_both_levels_present_rtl
R25  nerite_htf  sign-off    12        0.059     0.000     0.052   0         0    727,500     r25_both_levels_present_rtl
===  ==========  ==========  ========  ========  ========  ======  ========  ===  ==========  ==========================

The area of R01 is the Yosys mapping at 12 rows. The area of R03 is the
placed instance area, with the SRAMs and tiles at the top. The timing of
R05 and R06 is after the clock tree and its repair, with placement
parasitics. Their overflow is the global route's total, which neither
detailed route followed. R07's timing is at the global route, and its DRC
count is the detailed route's after 38 iterations, still running. R08's
top timing is after the tree and its repair (placement parasitics); its
overflow is the 20-iteration global route that its detailed route
followed, and its DRC count is the detailed route's after 40 iterations,
before antenna repair. The tile's R08 count is after 12 iterations, before
antenna repair; both were still in antenna rounds when recorded.

R09's rows are sign-off runs on the routed, extracted levels: WNS and TNS
at the slow corner, hold the worst over the corners, DRC the sign-off
deck's count, area the placed standard-cell area. The tile's run is
complete and judged its route before the route repair; the top's judged
its route after it and had not ended its DRC when recorded. The tile's
figures are in ``runs/signoff.csv``, which ``signoff run --record`` writes.

R10's sign-off row judges the same top database as R09, with the tile's GDS
from its route repair merged in; its DRC was stopped at the command's
180-minute limit, and its area is the standard-cell area that the command
reports. The timing-ECO rows are the repair stage's own figures after its
detailed route, on its own extraction (OpenRCX, capacitance scaled by 1.12
for the slow corner and 0.88 for the fast, which read the same slack as
sign-off before the repair); hold is the worst over the slow and fast
corners, and DRC is the router's count after 20 iterations.

R11's tile row judges the tile's route repair; its hold column is the
worst of hold and removal. R11's top row is a partial sign-off run (slack,
electrical, clocks, routing and antenna) on the top's second timing-repair
round; DRC and LVS were not run on it.

R12's rows are the committed tile RTL with the new pins and the revised
top on its derived floorplan. The tile's global-route timing is after the
stage's repair; its detailed-route count is the router's after its
antenna rounds, and the route repair's count follows; its sign-off row
is the full run on that repair, DRC the sign-off deck's count and area the
standard-cell area that the command reports. The top's clock-tree
row is after the tree's repair with placement parasitics and the tile's
clock-tree views; its global route was stopped unconverged after three
rounds of 20 iterations, and the overflow given is the lowest of its
congestion reports.

R13's tile rows are the timing repair's first round with its length bound
on detours (not taken) and its third round, on the stage's own extraction,
and the full sign-off on the antenna repair that follows the third round.
The top's rows are its last floorplan of the run: the tree's row after the
tree's repair on placement parasitics, the global route's timing on its
own parasitics with no repair (an estimate), and its overflow after 20
iterations; the detailed route's count is the router's after its fifth
antenna round.

R14's tile rows are the fourth timing repair round, on its own extraction,
and the full sign-off on the antenna repair after it. The top's first
three rows are R13's floorplan: the route repair (the timing repair's own
figures on its extraction before any edit, and the router's count), and
the sign-off on it without DRC, coverage and mutants, whose TNS is the
sum of the setup misses that the command reports. The other four are the
floorplan with clear channels: the global route's timing on its own
parasitics with no repair (an estimate), the detailed route's count after
its antenna rounds, the sign-off on its route repair (same checks left
out, with its DRC from a run of the command on DRC alone), a timing
repair round on that route repair, on its own extraction, with the
router's count after 20 iterations, and the antenna repair after that
round, with the router's count at its end.

R15's tile rows are the fifth timing repair round (useful skew) on its own
extraction, and its full sign-off through the antenna repair and finish,
which failed the tile's port skew and is not taken; its DRC is the
sign-off deck's count. The top's rows are the tree stage after its repair
(placement parasitics, hold at the repair's margin), the global route after
its repair on its own parasitics (an estimate, setup on one endpoint) with
its overflow after 20 iterations, the detailed route's count after its
antenna rounds, the route repair (the timing repair's own figures on its
extraction, and the router's count), and the full sign-off on the route
repair, whose TNS is the sum of the setup misses that the command reports
and whose DRC count is the router's short; the sign-off deck found
nothing.

R16's rows are the top alone, laid out again from synthesis with the
tile's views of R14: the tree stage after its repair (placement parasitics
with signal wires at Metal4's values, so not comparable with R15's), the
global route after its repair on its own parasitics (an estimate, setup on
two endpoints) with its overflow after 20 iterations, the detailed route's
count after its antenna rounds, the route repair and the two timing repair
rounds (each on its own extraction, with the router's count at its end),
the antenna repair after the second round (the router's count), and the
full sign-off on it, whose TNS is the sum of the setup misses that the
command reports and whose DRC count is the sign-off deck's.

R17's rows are the top alone, on R16's routed database from the antenna
repair after its third round, with the tile's views of R14: the fourth and
fifth timing repair rounds on their own extraction, with the constraints
they repair against (the functional SDC read on the routed clock, and a
setup uncertainty of 0.70 ns at the tiles' clock pins, so that their worst
endpoint, a path into tile 0, stands at +0.143 and +0.147 ns without it),
each with the router's count at its end; the antenna repair after each
(the router's count); a run of the command on the fourth round's finish,
stopped in its DRC once slack, clocks, electrical limits, routing and LVS
had been read (the hold figure is the fast corner's); and the full
sign-off on the fifth, whose DRC count is the sign-off deck's.

R18's rows are the tile alone, each laid out from synthesis to the global
route and its repair, whose own figures they are (global-route parasitics,
an estimate): R14's RTL with ``sg13g2_buf_1`` left out (on 4 threads), the
select copies and multicycle paths, the same with ``sg13g2_buf_1`` left out,
and the cluster units on neighbouring columns with the constraints read
again after scan replacement. The last row is the detailed route of the
fourth, with the router's count after its antenna rounds, its route repair,
and the first timing repair round on its own extraction, with the router's
count at its end (-0.663 ns before the round); the second round stopped on
``RSZ-0074``. At the end of the global route stage, after its legalizer and
incremental route, the first, third and fourth trials read -0.437, -0.858
and -0.662 ns (R19).

R19's rows are the tile alone: the first repair round on R18's route with
the repaired cells held in place (``legalize.tcl``), the global route of
R18's RTL with the same hold in the tree's and the global route's
legalizations, and the global route with placement padding (taken), each at
the end of its stage after legalizing (the second and third with the hold
figure of the stage's repair); then the padded layout's detailed route with
the router's count after its antenna round, its route repair, four timing
repair rounds on their own extraction with the router's count at their end,
the antenna repair after the fourth (the router's count), the full sign-off
on it (hold at the fast corner, DRC count the sign-off deck's), and the
fourth round again with its hook for drivers over their capacitance limit,
its antenna repair and the full sign-off on that.

R20's rows are the tile alone with track-back's token copies, laid out from
synthesis with R19's flow: the global route after its legalizer (estimate),
the detailed route with the router's count after its antenna rounds, the
route repair with the routed tile's timing before any repair round, four
repair rounds on their own extraction with the router's count at their
end, the antenna repair after the fourth, and the full sign-off on it (not
recorded; hold at the fast corner, DRC count the sign-off deck's). R21's
rows are the same tile with two cycles from the copies into the early
offsets and repairs aimed 0.3 ns above the limit: the same steps, where
the first round ran once in the chain of R19 and once more as the second
round from the route repair, which gave the same figures.

R22's rows are the tile built again from synthesis with the committed flow,
the same steps as R21's without the first round, then the sixth round (the
clock drivers of late flops lifted, repairs aimed 0.1 ns above the limit),
its antenna repair and its full sign-off (recorded), and the seventh round
(a buffer of its own for the far wire), its antenna repair and its full
sign-off (recorded, ``SIGNOFF PASS``). Both sign-offs give hold at the fast
corner, the sign-off deck's DRC count and the placed standard-cell area.

R24's rows are the tile on the RTL with the checks' reset flags, from
synthesis with the committed flow: the global route (the repair's
estimate), the detailed route (the router's count), the route repair and
rounds 2, 3, 4, 6 and 7 on their own extraction with the router's count
at their end (rounds 6 and 7 not taken), and the antenna repair after
round 4 (the router's count), and its full sign-off (recorded; hold at
the fast corner, the sign-off's count of Metal2 shorts, the placed
standard-cell area).

R23's rows are the top on the present RTL and R22's tile, from synthesis:
the tree and the global route after their repairs, on placement and
global-route parasitics (estimates); the detailed route; the route repair
and the five repair rounds, each on its own extraction after its reroute
(the first variant of round 4, not kept, is left out); the antenna repair
after rounds 2 to 5; and the full sign-off on the last (recorded,
``SIGNOFF FAIL`` on the gate-level runs alone; hold at the fast corner,
the sign-off deck's DRC count and the placed standard-cell area).


R25's tile rows continue R24's database after its fourth round's antenna
repair: the clock round and its antenna repair (the router's count), the
full sign-off of that (recorded, ``SIGNOFF FAIL`` on setup alone), the
repair round after it and its antenna repair, and the full sign-off of
that (recorded, ``SIGNOFF PASS``). The top's rows are the top laid out
from synthesis against the tile's planning views: the tree and the
global route after their repairs (estimates; the global route's TNS is
the endpoints' total), the detailed route, the route repair and the
repair rounds, each on its own extraction after its reroute, their
antenna repairs, and the full sign-offs (recorded; hold at the fast
corner, the sign-off deck's DRC count and the placed standard-cell area).
