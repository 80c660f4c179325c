R09 First sign-off runs at both levels
======================================

Both levels went from their routed databases of R08 through the finish
stage, GDS and hand-off views to a full ``signoff run``, in the ``func`` and
``shift`` modes at the slow, typical and fast corners. The top was built
from the tile's clock-tree views (``TILE_ABSTRACT_SOURCE=4_cts``) and its
GDS holds the tile's GDS from the tile's own finish stage. The flow and
configuration are those of commits ``ddd7008`` to ``ebc8959``; the RTL is
that of ``1d5ab44`` (the change in ``ea787df`` touches two assertion flags
that synthesis removes).

Finish stage
------------

The top's final report stopped twice before it wrote a netlist:

- on the L-shaped die's notch, which the database holds as obstructions
  marked as its own; the report deletes every obstruction before it writes
  the DEF (ODB-1111);
- on the SPEF, where the wraparound links' 1,060 nets and buffers kept the
  escape marks of the bus bits they were named after (STA-1670).

A hook before the final report (``flow/nerite_htf/finish/final_report.tcl``)
clears the mark and renames them. The tile's finish ran unchanged.

Route repair
------------

A new stage reruns the detailed router on the routed database
(``flow/common/eco/route_eco.tcl``, 20 iterations, 4 threads), with one
antenna round if the rerouting breaks the rule, and then fills:

==========  ===================  ======================  ================
Level       Router's count       After the repair        Antenna
            on reading
==========  ===================  ======================  ================
nerite_htf  509                  4 after 5 iterations,   0 violations
                                 4 after 20
htf_tile    499                  149 after 20            0 violations
==========  ===================  ======================  ================

The top's four are Metal5 shorts with VSS over tiles 0 and 1 (x 982 to
1,144 um, y 1,237 to 1,311 um): routes on Metal5 that end on the tile's
supply straps, which are pins of its abstract.

The tile's repair was still running when its sign-off run below was made,
so that run judges the tile's route before the repair (1,209 router
violations left by the bounded route and its two antenna rounds). Its
repaired database has been through the finish stage, GDS and abstract,
but not through sign-off, and the hand-off views are still those of the
route before the repair, which the top's run below read.

Sign-off, ``htf_tile``
----------------------

``signoff run signoff/htf_tile.toml -j 8 --record``: 17 checks passed;
failed gatesim, equiv, rtl, routing, drc, lvs, slack, clocks, electrical;
size open.

- equiv and rtl failed on every scan flop: the configuration did not yet
  declare the scan that the flow inserts. With ``[[inserted]]`` (scan_en
  held at 0) and the tile's reset given as asynchronous, both pass
  (``signoff run --only equiv,rtl,gatesim``, commit ``ebc8959``).
- gatesim: every run failed on an assertion in ``htf_cdc`` 16 ns into the
  run, from flags that started at 1 in the random and all-ones starts.
  With the flags cleared (``ea787df``) the runs reach the data and fail
  there: the first frames after reset carry stale words and frame counts.
  The top's gate-level runs, in which the tiles are RTL, pass. Open.
- slack: setup -1.340 ns at the slow corner (434 of 9,964 endpoints,
  ``u_select/slot_data`` to ``u_trackback/early``), against -0.421 ns at the
  global route of R07; output setup -0.802 ns; hold -0.015 ns and removal
  -0.024 ns at the fast corner. The flow repairs no timing after its route.
- electrical: 32 pins over the slew limit and 25 over the capacitance limit
  at the slow corner; ten ``scan_in`` ports drive a scan flop directly.
- routing, drc, lvs: 160 router violations with 59 shorts; 37 metal spacing
  errors (M2.b 29, M3.b 6, M4.b 2); 25 shorts, all at the router's
  leftovers in the northeast corner and along the track-back cones.
- clocks: clock slew 372 ps at 10 of 3,293 register pins (typical corner).
- Passed: bench, coverage (100% lines, 98.5% branches), mutants, placement,
  structure, antenna, grid, power (32.66 mW over the workload), ir (0.083%
  static drop), parasitics, corners, crossings, constrained, exceptions, sdc.

Sign-off, ``nerite_htf``
------------------------

``signoff run signoff/nerite_htf.toml -j 6 --record``, on the top after its
route repair, with the tile's views of its final database before the
repair. A first run at ``-j 8`` was stopped by the machine's memory limit
during its DRC, beside the power check's verilation; the power check now
leaves fill cells out of its netlists (``8afda62``).

Checks that ended (the second run, ``-j 4``, alone on the machine):

- Passed: lock, design, size, structure, equiv, crossings, placement,
  antenna (the tile's inputs are not checked, for want of ANTENNAGATEAREA
  in its abstract), bench, gatesim (18 of 18), coverage, power, rtl,
  parasitics, corners, grid, and, in the first run, macros, constrained,
  exceptions and sdc.
- slack: setup -9.911 ns at the slow corner (710 of 9,410 endpoints, TNS
  -1,358 ns), worst from ``u_tile1/cand_data[61]`` into the sorter's
  ``low_words``, and -1.899 ns at the typical corner; output setup
  -1.556 ns on ``scan_out[3]``; hold -0.525 ns (slow), -0.316 ns (typical)
  and -0.245 ns (fast, 86 endpoints), on paths from the feeder's
  ``input_hits`` into scan data pins of the sorter and the feeder.
- electrical: 1,160 pins over the slew limit (up to 10.04 ns) and 142 over
  the capacitance limit (up to 1,290 fF) at the slow corner, nearly all in
  the sorter. Its routed nets were never buffered for their length: the
  top's global route took no repair (R08), and no repair follows the route.
- clocks (first run): port skew of ``trg_clk`` 0.959 ns at the slow corner
  against 0.5 ns (96 of 286 port registers), 0.614 ns typical, 0.569 ns
  fast; clock slew 235 ps at 2 pins.
- lvs: one short, VSS with ``cand_data[882]`` and ``cand_data[879]``, the
  Metal5 shorts that the route repair left; and the tile counts as not
  shown clean, since its own run failed LVS.

Not ended when this record was written: drc, routing and ir. The run's DRC
took over 25 minutes and nearly all of the machine's 47 GB with four deck
processes; the run before it, beside other jobs, was stopped by the memory
limit in the same step.

Own checks
----------

On the final netlists (``make scan-shift xcheck gate-share``):

- scan shift: the tile's 8 chains of 411 to 412 flops and the top's 37
  chains (36 on ``trg_clk`` of 411 to 974 flops, one of 230 on ``cfg_clk``)
  shift without error; 17,298 flops, all on chains. Pass.
- four-state reset: no unknown control or data output after reset. Pass.
- clock-gate share: 97.6% over the chip (tile 98.6%, top 94.2%). Pass.

The power check (``make power``) did not finish: its verilation of the
routed netlists, fill cells included, was stopped by the memory limit
beside the top's sign-off run, and a second attempt without fill cells was
stopped the same way. Flat timing and the remaining targets, which read the
top's sign-off parasitics, were not run.

What it gained, what is next
----------------------------

Both levels now reach GDS, hand-off views and a full sign-off run, and the
route repair takes the top's detailed route to four violations. The
largest misses are the top's timing, whose routed nets in the sorter were
never buffered after the global route (slew up to 10 ns), the tile's
gate-level runs, and the tile's route. Next: timing repair on the routed
databases of both levels as a scripted ECO stage, the tile's gate-level
failure traced to its registers, and the top's Metal5 shorts at the tile's
straps.
