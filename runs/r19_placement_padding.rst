R19 Room for the repairs: placement padding and legalization in place
=====================================================================

R18's tile repair at the global route read -0.038 ns, but the stage ended
at -0.662 ns, and the routed tile stood at -0.663 ns before its first
repair round. The loss lies in legalization, not in the route. In the
stage's log, the repair's last line and the stage's own figure after the
legalizer and the incremental route read:

::

    final |  1 |  120 |  197 |  0 |  111 | +0.3% | -0.038 | -7.3 | -0.1 | 4 | ...column_result[5]$_DFF_P_/D
    max displacement           61.9 u
    [INFO FLW-0009] Clock trg_clk slack -0.662

R18's other trials lost less in the same step: R14's RTL without
``sg13g2_buf_1`` went from -0.273 to -0.437 ns, and the select copies
without it from -0.694 to -0.858 ns. The units on neighbouring columns
shortened the cluster units' wires, but packed each unit's logic into a
smaller region.

Cause
-----

The cluster units' regions had no free sites left for the cells that the
repairs resize or add. In 40 um bins of R18's tile, a tenth of the bins
held over 84% cell area after placement and over 92% after the tree, and
the bins over unit 5 stood at 0.93 to 1.01. The global placer's target
density rose from 0.63 to 0.75 in its routability passes, because the core
has no filler area left to inflate.

The first repair round on the routed tile shows the same step at its
worst. Its 96 resized cells were legalized among the locked rest, and 66
of them moved, up to 98 um (``u_threshold/_08986_``, 98.3 um;
``u_cluster/_20954_``, 68.1 um). Their nets were then routed again between
the new places, and four of unit 5's nets reached 97 to 203 fF. Setup went
from -0.663 to -4.957 ns (R18).

Fixes tried
-----------

=====================================  ==========================  =======================
Trial                                  Before                      After
=====================================  ==========================  =======================
Repair round 1 on R18's route, cells   -0.663 ns (153 endpoints)   -1.511 ns (160
held in place (``legalize.tcl``)                                   endpoints, TNS -117)
Tree and global route legalizations    global route repair         -0.891 ns after
hold repaired cells in place           -0.159 ns                   legalizing
Placement padding of one site a side   global route repair         -0.101 ns after
(taken)                                0.000 ns                    legalizing
=====================================  ==========================  =======================

**Repaired cells held in place.** ``flow/common/eco/legalize.tcl`` keeps a
resized or new cell where it stands when every cell that it overlaps has
1 ns of setup slack to spare, and lets those cells move instead. A resize
that still moves its cell more than 10 um is undone. In the first repair
round on R18's route, 70 of its 96 resized and 18 new cells were held in
place, 40 neighbours moved aside, and 18 resizes were undone. The worst
endpoints were no longer in unit 5 but in selection's rank registers, and
the round still ended at -1.511 ns: its slew and fanout repair
had put ``sg13g2_buf_2`` fanout buffers on the batch 2 results into
selection, sized on nets that had no parasitics yet, and after the route
one of them drove 334 fF in 0.85 ns. The repair rounds keep the guard,
since it removes the long moves, and the later rounds size such buffers.

**The same at the tree and the global route.** Held in place through the
flow's own legalizations, the repaired cells pushed their neighbours up
to 259 um away, since the region had no room for them either. The global
route ended at -0.891 ns. This trial is not kept.

**Placement padding.** ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1`` makes the
global placer space each cell by a site on each side. The detailed placer
keeps no padding, so each cell keeps some free sites beside it. The placer
then raised its target density to 0.82, then 0.93 and 0.98 with the
padding counted in. The bins' tenth went from 0.84 to 0.78 after placement
and from 0.92 to 0.87 after the tree. With the same RTL:

====================================  ==========  ==========
Step (slow corner, estimated wires)   R18         R19
====================================  ==========  ==========
Tree, before its repair               -0.85 ns    -0.49 ns
Tree, after its repair                -0.12 ns    0.00 ns
Global route repair, its own figure   -0.038 ns   0.000 ns
Global route, after legalizing        -0.662 ns   -0.101 ns
Largest move in that legalization     61.9 um     46.3 um
Global route resources used           57.8%       54.1%
Overflow                              0           0
====================================  ==========  ==========

The stage figures are estimates on global-route parasitics.

Rebuild of R18
--------------

R18's tile ran from files that were committed some minutes later. R19
first laid out R18's tile again from the committed files (commit
``1137e7c``): the netlist, the floorplan, the placement and the tree were
byte for byte the same, and the global route's log gave the same figures
(its database holds its own file paths). R18's route and route repair
were therefore taken over for the first trial above.

Detailed route and repair rounds
--------------------------------

The padded layout went to the detailed route with no overflow. The route
(``make tile``, 9 threads) took 49 minutes, against 1 h 34 min in R18. Its
iterations ended with no violation, its antenna round found 13 antenna
violations and left none after routing again, and the route repair left
no violation either:

::

    [INFO DRT-0199]   Number of violations = 7879.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 13 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.

The routed tile stood at -0.487 ns before any repair round (R18: -0.663
ns). Its worst paths ran from selection's slot registers into track-back,
where ``u_select/slot_data[6]`` (``sg13g2_sdfrbpq_1``) drove 270 fF with
1.39 ns of slew. The repair rounds, each on its own extraction at the slow
corner:

===========================  ==========  ========  =========  ===========================
Round                        WNS (ns)    TNS (ns)  Endpoints  Resizes held / undone
===========================  ==========  ========  =========  ===========================
Before the first             -0.487      -21.9     114
1                            -0.610      -7.6      40         53 held, 9 undone
2 (no buffering)             -0.365      -2.9      20         10 held, 13 undone
3 (no buffering)             -0.349      -2.7      19         2 held, 9 undone
4 (path buffers)             -0.391      -4.2      28         66 held, 29 undone
===========================  ==========  ========  =========  ===========================

Hold stayed at +0.060 ns after every round. Most of the resizes that the
second and third rounds chose were undone, since their neighbours had less
than 1 ns of slack and no free site lay within 10 um. A third round run
apart with a yield slack of 0.3 ns and a bound of 25 um undid 2 resizes
instead of 9 and ended at -0.347 ns with 8 endpoints. It is not in the
chain.

After the fourth round, the worst paths were batch 2's column results into
selection's rank registers and the frame token into track-back's candidate
registers. ``u_cluster/g_batch[2].g_slot[10].g_column.column_result[8]``
drove 488 fF with 1.55 ns of slew to selection, across the tile, and
``token[12]`` reached ``u_trackback/cand[221]`` through a fanout tree of
placement buffers. Both are single-cycle paths. The first needs selection to
take batch 2's results a cycle later, or a copy of each result beside
selection, and the second a copy of the token flop near track-back; both
are changes to the RTL.

Sign-off
--------

The first full run of the command on the fourth round's antenna repair
(``signoff run signoff/htf_tile.toml``) left slack open and failed on one
capacitance limit:

::

    OPEN  slack        41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.38843 ns (at least 0), token[12]$_DFF_PN0_/Q
      to u_trackback/cand[221]$_DFF_PN0_/D; 27 of 10255 endpoints miss, by 3.892 ns in all
    FAIL  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_cluster/g_unit[4].east2[4]$_DFF_P_/Q 309.4 fF (at most 300)

Hold at the fast corner was met by +0.114 ns (R14: +0.052 ns). Clocks,
port skew, routing, LVS, antennas, the grid and static drop passed. The
four repair rounds had counted the flop among their capacitance misses
but neither resized it nor buffered its net, so the fourth round's hook
now puts a buffer beside each driver over its limit. Run again with it,
the fourth round buffered that flop and ended at -0.417 ns on its own
extraction, with 7 endpoints (TNS -0.90 ns) and no slew or capacitance
miss.

The second full run of the command, on the antenna repair after that
round (commit ``35243a7``), ends in ``SIGNOFF OPEN htf_tile``:

::

    OPEN  slack        41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.42537 ns (at least 0), token[12]$_DFF_PN0_/Q
      to u_trackback/cand[221]$_DFF_PN0_/D; 7 of 10255 endpoints miss, by 0.905 ns in all
    PASS  electrical   19 of 19 items passed

Hold at the fast corner is met by +0.113 ns. Against R14's sign-off
(-0.250 ns at 53 of 9,964 endpoints, TNS -5.08 ns) the worst path is
0.175 ns worse and the misses are fewer and smaller in sum.
