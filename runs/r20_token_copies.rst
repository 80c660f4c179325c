R20, R21 Track-back's token copies, two-cycle paths from them, repairs aimed above the limit
=========================================================================================

R19's tile sign-off left setup open at -0.425 ns on 7 endpoints, all from
``token[12]`` into track-back's candidate and offset registers. The token
flop, an ``sg13g2_sdfrbpq_2``, drove the slot selects of all four trace
units and the candidate gate through two placement buffers: 1.25 ns from
its clock pin to the first select gate, in a path of 7.4 ns.

R20: a token copy per trace unit
--------------------------------

Each trace unit now keeps its own copy of the token bit, loaded from
``token[11]`` a cycle ahead, and selects its slot with it (commit
``093d606``). Synthesis keeps the four copies apart. An assertion checks
each copy against the token, and ``make frame-spacing`` forces one copy
high for a cycle and sees that assertion stop the bench. The tile's bench,
coverage and mutants passed as before.

The tile was laid out again from synthesis with R19's flow (8 threads, the
detailed route on 9):

====================================  ==========  ==========
Step (slow corner)                    R19         R20
====================================  ==========  ==========
Global route, after legalizing        -0.101 ns   -0.090 ns
Routed, before the repair rounds      -0.487 ns   -0.597 ns
Endpoints missed, routed              114         103
Round 1 (own extraction)              -0.610 ns   -0.805 ns
Round 2                               -0.365 ns   -0.398 ns
Round 3                               -0.349 ns   -0.407 ns
Round 4 (path and capacitance hook)   -0.417 ns   -0.421 ns
====================================  ==========  ==========

The global route figures are estimates on global-route parasitics. The
routed tile's worst path ran from ``u_trackback/g_unit[3].late``, one of
the new copies, into ``u_trackback/early[52]``. The copy, an
``sg13g2_sdfrbpq_1``, drove 110 fF at 0.70 ns of slew (0.81 ns), and it hangs
from the tree of the tile's ungated registers, whose delay buffers brought
its clock 0.27 ns after that of the early registers behind their gate.
Selection's rank registers followed at -0.55 ns, from batch 2's
``column_result[8]`` of slot 3, an ``sg13g2_sdfrbpq_1`` driving 195 fF at
1.23 ns of slew.

Sign-off on R20's fourth round, after its antenna repair, unrecorded
(``signoff run signoff/htf_tile.toml``):

::

    FAIL  electrical   5 of 19 items passed
      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_trackback/hold[341]$_DFF_P_/SCD 2.57 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_select/slot_data[73]$_DFF_P_/Q 390.4 fF (at most 300)
      fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_threshold/g_quarter[0].map_clk/X 16 (at most 8), ...
    OPEN  slack        41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.42064 ns (at least 0),
      u_cluster/g_batch[2].g_slot[8].g_column.column_result[6]$_DFF_P_/Q to u_select/place[8]$_DFF_P_/D;
      49 of 10267 endpoints miss, by 8.186 ns in all

Hold at the fast corner was met by +0.052 ns. DRC (main rules, 1,540 s),
LVS, antennas, routing, clocks, the grid and static drop passed. The
record check failed only because the run was not recorded. The tree had
left three clock buffers with 16 sinks each (the root buffer of
threshold's quarter-0 map clock and two buffers of selection's rank
clock), against the tree's cluster size of 8; R19's and R21's trees have
none.

Causes read on R20
------------------

- **The copies' paths into the early offsets are not single-cycle.** The
  early registers load only at the end of *E* + 11, and the copies hold
  ``token[12]``, which is low in *E* + 10 and *E* + 11 of every frame while
  frame ends stay at least five cycles apart. The paths have two cycles.
  Those into the candidate registers, which load in *E* + 12, keep one.
- **The route adds 0.4 to 0.6 ns to the global route's worst path.**
  R19 went from -0.101 to -0.487 ns and R20 from -0.090 to -0.597 ns. The
  worst paths run through size-1 flops and gates whose routed nets reach
  0.7 to 1.2 ns of slew, where each femtofarad the route adds costs most.

R21: two cycles from the copies, repairs aimed above the limit
--------------------------------------------------------------

Commit ``b949b39``:

- The tile's constraints give the paths from the copies into the early
  offset registers two cycles (hold one). A new assertion in ``htf_tile``
  stops any simulation in which ``token[12]`` is high in *E* + 10 or
  *E* + 11; ``make frame-spacing`` now also runs frames two cycles apart
  past the first failure and finds that assertion failing.
- The tree's and the global route's repairs aim 0.3 ns above the limit
  (``SETUP_SLACK_MARGIN``), and repair slew against 40% of the library's
  limit (1.0 ns) and capacitance against half of each pin's limit.
- The constraints are inputs of every layout stage at both levels: before,
  a constraint change that left the netlist alike kept the floorplan and
  every stage after it.

====================================  ==========  ==========
Step (slow corner)                    R20         R21
====================================  ==========  ==========
Tree, after its repair                            +0.296 ns
Global route, after legalizing        -0.090 ns   +0.173 ns
Largest move in that legalization     27.1 um     43.3 um
Routing resources used                            54.05%
Overflow                              0           0
Detailed route                        1 h 19 min  1 h 15 min
Router's count after 12 iterations    0           5
Route repair, router's count          0           0
Routed, before the repair rounds      -0.597 ns   -0.399 ns
Endpoints missed, routed (TNS)        103 (-16.5) 22 (-3.5)
====================================  ==========  ==========

The placement-stage repair found 113 slew, 205 fanout and 32 capacitance
violations against the tighter limits, resized 82 cells and added 274
buffers. Both detailed routes ran beside other runs on fewer cores than
threads.

The route still took 0.57 ns from the global route's figure. R21's worst
routed path stays inside selection, from ``u_select/place[86]``
(``sg13g2_sdfrbpq_1``, 188 fF, 1.18 ns of slew) into ``slot_data[21]``. On
the nets of that path, the routed wire capacitance is 1.2 to 1.75 times
the placement estimate from the platform's layer values (slow corner,
OpenSTA ``report_net`` with ``estimate_parasitics -placement`` and with
the round's SPEF):

==================================  ==========  ==========
Driver pin                          Estimate    Routed
==================================  ==========  ==========
``u_select/place[86]$_DFF_P_/Q``    124 fF      178 fF
``u_select/_23344_/Y``              85 fF       104 fF
``u_select/_23361_/Y``              119 fF      207 fF
``u_select/_22118_/Y``              32 fF       50 fF
``u_select/_23490_/X``              48 fF       70 fF
``u_select/_23521_/Y``              32 fF       46 fF
==================================  ==========  ==========

The tile routes Metal2 at 75% and Metal3 at 61% of their resources, so
its wires carry more coupling than the platform's values, which come from
other designs. The next step is layer values for the tile's own estimates
taken from its routed extraction, as the top's wire estimate was in R16.

R21's repair rounds
-------------------

The first round took R21's routed tile from -0.399 ns (22 endpoints, TNS
-3.5 ns) to -0.728 ns (117 endpoints, TNS -36.0 ns), as it had made R19's
and R20's worse. The chain now leaves it out: the second round starts from
the route repair (``TILE_ECO2_FROM``).

The second round from the route repair gave the same figures as the first
(-0.728 ns, 117 endpoints): the loss does not come from the repair's own
buffering, which the second round leaves out, but from the slew and
fanout repair that both run first. It put an ``sg13g2_buf_2`` fanout
buffer on each of 18 nets that the route repair's antenna diodes had taken
over the library's fanout limit of 8 (one or two diodes each), sized
before those nets were routed. After the reroute one of them
(``fanout22980``, on batch 2's ``column_result[8]`` of slot 6 into
selection) drove 421 fF at 1.33 ns of slew (1.03 ns), and the worst path
ran through it. The third and fourth rounds resized and buffered on the
routed parasitics:

===========================  ==========  ========  =========  ===========================
Round (own extraction)       WNS (ns)    TNS (ns)  Endpoints  Resizes held / undone
===========================  ==========  ========  =========  ===========================
Before the rounds            -0.399      -3.5      22
2 (from the route repair)    -0.728      -36.0     117        21 held, 1 undone
3 (no buffering)             -0.188      -0.4      4          8 held, 1 undone
4 (path buffers)             -0.052      -0.1      3          38 held, 6 undone
===========================  ==========  ========  =========  ===========================

Hold stayed at +0.065 ns, and no round left a slew or capacitance miss in
its own count. The fourth round's capacitance hook found no driver over
its limit. Unlike in R19 and R20, the fourth round gained.

Sign-off
--------

The full run of the command on the fourth round's antenna repair (flow of
commit ``dd7bc52``, ``signoff run signoff/htf_tile.toml --record``):

::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.052032 ns (at least 0),
      u_cluster/g_batch[2].g_slot[8].g_column.column_result[6]$_DFF_P_/Q to u_select/place[88]$_DFF_P_/D;
      3 of 10267 endpoints miss, by 0.1129 ns in all
    FAIL  clocks       9 of 10 items passed
      fail port_skew/func/slow_1p08V_125C/trg_clk: 0.30207 ns (at most 0.3),
      beat_threshold[2]$_DFF_PN0_/CLK at 2.374, mean 2.072; 2 of 3394 port registers over
    PASS  drc          3 of 3 items passed, 1488 s
    SIGNOFF FAIL htf_tile (not signed off): 25 passed; failed: clocks; open: slack

The three setup misses are one flop's paths: batch 2's ``column_result[6]``
of slot 8 into selection's rank registers ``place[87]`` to ``place[89]``,
a single-cycle path across the tile. Hold at the fast corner is met by
+0.066 ns. Every electrical limit, DRC on the kit's main rules (1,488 s),
LVS, antennas, routing, equivalence, gate-level runs, IR drop and the grid
pass. Against R19's sign-off (-0.425 ns at 7 endpoints, TNS
-0.905 ns) the worst path is 0.373 ns better.

Port skew is new. The tile's input registers hang from the tree of its
ungated registers, whose delay buffers balance it against the gated
subtrees; ``beat_threshold[2]`` stands 0.302 ns after the mean arrival of
the 3,394 registers that the command counts on port paths, 2 ps over the
limit. R19's tree met the limit. Neither miss was repaired in this run:
both need a further round on the routed database (a clock edit for the
input registers, as the top's ``clock_eco.tcl`` makes, and the column
result's driver), then the antenna repair and the sign-off again.
