R18 The tile's cluster unit on neighbouring columns
===================================================

After five repair rounds on R12's layout, the tile's last setup misses lay
in two stages that no repair could shorten (R14's sign-off, -0.250 ns):
``token[7]`` into the cluster unit's column results, through a 1 ns fanout
tree of one token flop across all eleven units, and the first batch's
results into selection's rank registers (-0.21 ns), whose flops drove up
to 251 fF. R18 revises the tile's RTL and flow at those causes and lays the
tile out again from synthesis. The top is not laid out again in R18.

Four trials to the global route
-------------------------------

Each trial ran the committed flow from synthesis to the global route and
its repair, on 8 threads. The figures are the repair's own, at the slow
corner on the global route's parasitics.

================================  =========  ========  =========  ==========================
Trial                             WNS (ns)   TNS (ns)  Endpoints  Worst endpoint
================================  =========  ========  =========  ==========================
R14's RTL, buf_1 left out         -0.273     -10.3     168        batch 1 column result
Select copies, multicycle paths   -0.715     -33.7     163        batch 0 column result
Same, buf_1 left out              -0.694     -19.9     47         batch 0 column result
Same, units on neighbouring       -0.038     -7.3      4          batch 1 column result
columns (taken)
================================  =========  ========  =========  ==========================

The first row ran on 4 threads, beside the others.

**Select copies.** Each unit loads its own copy of the three token bits
that pick its batch in each stage, a cycle ahead (99 flops). Without wires,
at synthesis, the worst path into a column result went from +1.999 to
+2.303 ns, and into the first and second stages from +2.115 and +2.282 to
+2.846 and +2.860 ns.

**Multicycle paths into selection.** The first two batches' results load at
the ends of E+6 and E+7 and hold until the next frame's load, so their paths
into the rank registers have three and two cycles (``htf_tile.func.sdc``).
An assertion in ``htf_tile`` stops any simulation in which two frame ends
come fewer than five cycles apart. ``make frame-spacing`` shows it passing
frames five cycles apart and stopping frames two and four cycles apart.

**No sg13g2_buf_1.** The repair at the global route had built fanout trees
of sg13g2_buf_1, four of them in series (2.2 ns) from a batch 2 result into
selection, and a chain of six (0.76 ns) on a path into a column result.
The tile now leaves the buffer out of synthesis and every repair, as the
top has done since R13.

**Constraints after scan replacement.** The floorplan's SDC carried the
multicycle paths with empty ``-from`` lists, because ``scan_replace`` puts
new instances in place of the flops that the exceptions named. Every later
stage of the three trials above timed those paths as single-cycle paths.
The floorplan hook now reads the constraints again after the replacement.

**Units on neighbouring columns.** With the rest in place, every stage
outside the cluster unit's last came within 0.03 ns at the global route,
while unit 6's last stage missed by 0.83 ns on all three batches (a
session of its own on the same database). Its seed columns 7, 18 and 28 lay
across the tile: the batch multiplexer's ``sg13g2_nand3_1`` drove 67 fF in
0.81 ns, and its results travelled to registers far from its logic. Unit
*u* (0 to 7) now takes columns 3\ *u* + 1, 3\ *u* + 2 and 3\ *u*, and units 8
to 10 the columns 24 to 31, with the halo columns 0 and 29 to 31 still in
the last batch. The function is unchanged, and the bench, coverage and
mutants pass.

A fifth trial, which registered each unit's seed column, seed run and
reference row a cycle ahead (319 flops), is not kept. Its tree stage read
-4.25 ns after legalizing (one cell moved 216 um), and its global route
stopped on congestion (``GRT-0232``).

The taken trial's global route used 57.8% of the routing resources (the
trial before it 59.4%), with no overflow.

Detailed route
--------------

The detailed route of the taken trial (``make tile``, 9 threads) took
1 h 34 min. Its 12 iterations ended with 193 violations (R12: 49) and 126
antenna violations, and its two antenna rounds left 13 and then none, with
237 violations for the route repair:

::

    [INFO DRT-0199]   Number of violations = 12493.
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 126 antenna violations.
    [INFO DRT-0199]   Number of violations = 221.
    [INFO GRT-0012] Found 13 antenna violations.
    [INFO DRT-0199]   Number of violations = 237.

The route repair (``make tile-eco``, 20 iterations on 4 threads) took the
237 violations to none.

Timing repair on the routed database
------------------------------------

The first round (``make tile-timing-eco``) read, on its own extraction:

::

    timing_eco: before the repair
    worst slack max -0.663
    worst slack min 0.056
    timing_eco: before the repair: 153 setup and 0 hold endpoints missed; 7 slew and 3 capacitance violations
    timing_eco: after the repair
    worst slack max -4.957
    worst slack min 0.054
    timing_eco: after the repair: 173 setup and 0 hold endpoints missed; 17 slew and 3 capacitance violations

Before the round the routed tile stood at -0.663 ns, against R12's -0.937
ns at its sign-off before any round. After it, unit 5's last stage missed by
4.96 ns on all three batches: the round's reroute left four of its nets at
97 to 203 fF, and an ``sg13g2_xnor2_1`` took 1.98 ns at 2.6 ns of slew.
R10 and R13 saw the same kind of detour after a first round, and the
second round exists to repair its slew and capacitance misses. Here the
second round stopped in its setup repair:

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_cluster/_21120_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_cluster/_20876_/Y' and net 'u_cluster/_12903_' at grid (284400, 392400): found route to 1 pins, expected 4

The buffering step of ``repair_timing`` builds its tree from the global
route of the net, which the first round's edits left without a route to
three of its four pins. The driver ``_21120_`` is the xnor of the 203 fF
net. The tile's chain therefore stops after the first round, and the tile
has no new sign-off in R18. The next step is to keep the first round's
reroute from detouring in unit 5, or to let the second round repair without
the repair's own buffering, as the fourth round already does.
