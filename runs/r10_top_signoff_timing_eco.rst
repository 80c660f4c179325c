R10 Full sign-off of the top, the bench's power-up, and the timing repair
=========================================================================

The top's full ``signoff run`` on its route repair of R09, with the tile's
GDS and views from the tile's route repair; the cause of the tile's
failing gate-level runs; and a new timing-repair stage on the routed
databases of both levels. Flow and configuration of commits ``387ca09``
onwards; the RTL is that of ``1d5ab44`` and ``ea787df``.

Gate-level runs from random starts
----------------------------------

The tile's gate-level runs (R09) failed from seed 1 in every case, on the
synthesized and the final netlist, and passed from seeds 2 and 3 and from
all ones. The RTL bench, run from random starts
(``+verilator+rand+reset+2``, which sign-off's bench check does not use),
failed as well: 5 of 12 seeds in the ``cluster`` case, with ``SCRATCH``
read back random after reset, or a stale frame number.

The cause is the simulation of the reset synchronizers. The bench raised
both resets at time zero and asserted them at the first cycle of each case.
The synchronizers' second stage starts at 0 or 1 at random. Where it
started at 0, the assertion was no edge on the synchronized reset, and a
two-state simulator applies an asynchronous reset only on its falling edge
or on a clock edge: registers behind closed clock gates kept their random
values. In silicon the reset acts on its level, and the four-state check,
in which X to 0 is an edge, had shown nothing.

The bench now runs both clocks for four ``cfg_clk`` periods with both
resets high before a case starts, so the synchronizers release first
(``tb/nerite_htf_tb.sv``, ``tests/README.rst``). With it:

- RTL, random starts: 9 cases x 16 seeds, 144 of 144 pass; from zeros and
  all ones, pass.
- ``signoff run signoff/htf_tile.toml --only gatesim``: 18 of 18 on the
  synthesized and final netlists. The pending row ``htf_tile:gatesim``
  went; no RTL change was needed.

Sign-off, ``nerite_htf``
------------------------

``signoff run signoff/nerite_htf.toml -j 4 --record``, alone on the machine
for 3 h 23 min. Its figures are in ``runs/signoff.csv``.

- Passed: lock, design, size, structure, crossings, equiv, placement,
  bench (13 of 13), grid, antenna (the tile's inputs not checked, for want
  of ANTENNAGATEAREA in its abstract), coverage, gatesim (18 of 18), power
  (59.4 mW), macros, ir, parasitics, corners, constrained, exceptions,
  sdc, rtl, mutants, goals.
- slack, electrical, clocks: as in R09 (the database is the same): setup
  -9.912 ns at the slow corner (710 of 9,410 endpoints), hold -0.525 ns
  (slow) and -0.245 ns (fast), 1,160 pins over the slew limit and 142
  over the capacitance limit, port skew of ``trg_clk`` 0.959 ns.
- lvs: the one short of R09, VSS with ``cand_data[882]`` and
  ``cand_data[879]``; the tile's GDS not shown clean.
- routing: 4 Metal5 shorts with VSS at the tile's straps, the route
  repair's leftovers.
- drc: error. One deck of the kit's extra rules had not finished when the
  command's 180-minute limit stopped it; another had been stopped once by
  the memory limit (four deck processes of 4 to 14 GB beside the command's
  own 12 GB). The top's configuration now leaves the extra rules out, as a
  release run of over 10,000 cells does.
- levels: the tile's GDS in the views, from its route repair, has not been
  judged by a tile run.

Timing repair on the routed database
------------------------------------

A new stage (``flow/common/eco/timing_eco.tcl``, ``make tile-timing-eco``,
``make top-timing-eco``) repairs slew, capacitance, setup and hold on the
extracted routes, places only the new and resized cells, and reroutes the
nets that changed. Its extraction uses the kit's OpenRCX rules with the
capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off does. Before
any edit it read:

==========  ==================  ===================  ===============
Level       Setup WNS / TNS     Missed endpoints     Slew / cap pins
            (slow, ns)          (setup; hold, both
                                corners)
==========  ==================  ===================  ===============
htf_tile    -1.342 / -143.9     452; 8               32 / 26
  sign-off  -1.340 / -140.7     434; 7, 1 removal    32 / 25
nerite_htf  -9.912 / -1,359.9   725; 108             1,160 / 142
  sign-off  -9.911 / -1,357     710; 86 at fast      1,160 / 142
==========  ==================  ===================  ===============

Three attempts were lost on the way:

- The first extracted in the repair's own session. OpenRCX rewrites the
  wires of the database it extracts, and the detailed router then stopped
  on wires it could not read back (DRT-1010, on 14 and then 11 output-port
  nets of the tile) and counted 914,675 violations in its first iteration.
  Extraction now runs in a session of its own (``extract.tcl``); the
  router's first iteration then counted 12,768.
- At both levels the antenna round after the detailed route stopped on
  DRT-0352 (the router refused the incremental route's guides as
  congested), which lost the whole session's work. The stage now reports
  the antenna violations and does not repair them.
- One run was stopped by the memory limit beside the top's sign-off DRC.

The repair's own figures before the router, at the slow corner on the
parasitics it read (new nets unextracted):

==========  ===============================================================
Level       Repair
==========  ===============================================================
htf_tile    10 input ports buffered, 2 clock leaves split (10 pins over
            0.2 ns); repair_design 23 buffers; repair_timing 445 cells
            upsized, 239 pin swaps: WNS -0.684 ns, 18 endpoints; 11 hold
            buffers
nerite_htf  repair_design 210 buffers in 443 nets, 55 resized;
            repair_timing 1,267 upsized, 18 buffers, 402 pin swaps: WNS
            -6.062 ns, 152 endpoints; 217 hold buffers; 63 diodes beside
            new gates that the tiles drive
==========  ===============================================================

After the detailed route (20 iterations, 8 threads), on the stage's second
extraction:

==========  ==================  ===================  ===============  =========
Level       Setup WNS / TNS     Missed endpoints     Slew / cap pins  Router
            (slow, ns)          (setup; hold)                         count
==========  ==================  ===================  ===============  =========
htf_tile    -2.287 / -233.3     485; 5               26 / 27          8
nerite_htf  -6.392 / -832.9     1,038; 0             953 / 92         80
==========  ==================  ===================  ===============  =========

The tile came out worse than it went in (-1.342 ns before). The stage
rerouted 1,522 nets, nearly all of them only for a pin swap or an upsized
cell, and in the tile's congested track-back area their new routes
detoured: its worst path now runs through a repair buffer (``wire31319``)
that drives 491 fF and a placement buffer (``place21130``) that drives
542 fF into an ``inv_1`` and a ``nor2_2``, where the same nets were far
shorter before. The repair's result is therefore not taken: the tile's
finish stage, GDS and views stay those of its route repair, which the
tile's sign-off run below judges. The next round must touch fewer nets:
no pin swaps (``repair_timing -skip_pin_swap``), buffers and sizing on the
failing paths only, and the wires of resized cells kept for the router to
reconnect.

The top's worst path after the round runs from ``u_tile1/cand_data[177]``
(540 fF on the tile's output, 5.3 ns) through ``u_sorter/_19259_``, an
``o21ai_1`` that drives one load 570 um away in placement through 558 fF of
routed wire (8.3 ns of slew). ``repair_design`` buffers by the Steiner
length of the placed pins, which it finds within the slew limit, so the
routed detours in the sorter's congested area stay unbuffered (RSZ-0075,
"makeBufferedNet failed", on such nets). A second round (``make top-timing-eco2``), whose new nets it then
extracted, inserted 58 more buffers and 2 in repair_timing, upsized 498
cells and swapped 353 pins: setup -6.268 ns, TNS -100.6 ns, 128 endpoints,
no hold miss, 843 slew and 80 capacitance pins, 80 router violations and
103 antenna nets. Its first attempt stopped on a diode name that the first
round had taken; the hook now takes a free name. The next repair
needs a bound on wire length (``repair_design -max_wire_length``) and relief
of the sorter's congestion (1,594 overflow at the global route, R08).

The top's antenna violations after the rounds are not repaired (see above).
Neither round's database has been through the finish stage or sign-off:
the top's views and sign-off figures stay those of R10's run.

Power on the final netlists
---------------------------

``make power`` on copies of both levels' final databases and SPEF from the
route repairs (before the timing repair), at the typical corner, with the
workload's activity from gate-level simulation:

=========  ==========================  ======================
Load       Standard-cell power (mW)    Ratio to full load
=========  ==========================  ======================
30%        170.68 (SRAMs 19.00 apart)  1
8%         70.40                       0.412 (limit 0.45)
0%         38.57                       0.226 (limit 0.15)
=========  ==========================  ======================

At 0% the top's clock network takes 13.6 mW and each tile's 3.2 mW. The
clock-tree estimates of R07 (0.238 and 0.428) are replaced.

CI
--

``.ci/run`` on a clean clone of ``54df1ce`` with an empty home folder
passed (``make ci``).

Flat timing
-----------

``make flat-timing`` with the top's netlist and parasitics from its R10 run
and the tile's from its R09 run (before its route repair, the last tile run
with parasitics), copied aside: fail, 14 findings.

=========  ======================  =====================================
Mode and   Worst                   Where
corner
=========  ======================  =====================================
func slow  setup -10.385 ns        tile outputs into the sorter (451 of
                                   542 tile-to-top paths); inside a tile
                                   -1.340 ns, as in the tile's own run
func fast  hold -0.262 ns          30 of 192 halo links between tiles
                                   (tile-to-tile skew 0.851 ns), and
                                   -0.074 ns on 23 tile-to-top paths
shift      hold -0.524 (slow),     the same paths; shift setup passes
           -0.262 ns (fast)
=========  ======================  =====================================

The halo links' hold misses are not seen by either level's own run: the
top times the tiles by their Liberty views and has no register at either
end of a link.
