R11 Sign-off after the repairs
==============================

Two runs on the repaired databases, with the flow of commit ``addc9fd``
and the changes recorded with this run.

The top after its timing repair
-------------------------------

The top's second timing-repair round (R10) went through the finish stage,
GDS (with the tile's GDS from its route repair) and its views, and then
``signoff run signoff/nerite_htf.toml -j 4 --only
slack,electrical,clocks,routing,antenna --out build/so_top_eco/nerite_htf``.
This is no full sign-off run: its DRC, LVS and the rest were not run on
this database.

=============  ==============================  ==============================
Check          After the repair (R11)          Before (R10)
=============  ==============================  ==============================
setup, slow    -6.268 ns, 127 endpoints,       -9.911 ns, 710 endpoints,
               TNS -100.5 ns                   TNS -1,357 ns
setup, typ     -0.362 ns, 1 endpoint           -1.899 ns
hold           met at every corner             -0.525 ns (slow),
                                               -0.245 ns (fast)
slew, slow     843 pins, up to 8.41 ns         1,160 pins, up to 10.04 ns
capacitance    80 pins, up to 760 fF           142 pins, up to 1,290 fF
port skew      0.941 ns (slow), 0.594 (typ)    0.959 ns, 0.614
routing        82 rule violations, 30 shorts   4 Metal5 shorts
antenna        103 nets over the ratio         passes
=============  ==============================  ==============================

The stage's own extraction read -6.268 ns too. The layout picture of this
database then showed a route in the notch: the second round routed the
wrap link ``halo_wrap_halo_lo_out_1__4_net`` through the notch's
obstructions (48 of the routing check's shorts are with them, on Metal2 and
Metal3 at x 1,757 um, y 3,250 um). The stage's incremental global route
does not repeat the top's own TopMetal1 setting, and nothing keeps a
rerouted net out of the notch. Neither round is taken: the top's finish
stage starts from its route repair again, as in R10. The repair traded routing
and antennas for timing: it rerouted 2,841 and then more nets, its router
left 80 violations after 20 iterations, and it repairs no antennas. The
worst path is that of R10 (``u_tile1/cand_data[177]`` through
``u_sorter/_19259_``, 559.8 fF of detoured route on one load).

The tile on its route repair
----------------------------

``signoff run signoff/htf_tile.toml -j 12 --record`` on the tile's route
repair (R09's repair stage, 149 router violations left), whose GDS and views
the top reads. 20 checks passed, among them gatesim (18 of 18, with the
bench's power-up of R10), equiv, crossings, bench, coverage, mutants, power,
ir and antenna; open, each under its pending row: size, routing, drc, lvs,
slack, clocks and electrical.

===========  ==============================  ==============================
Check        On the route repair (R11)       Before the repair (R09)
===========  ==============================  ==============================
routing      146 rule violations, 49 shorts  160, 59 shorts
drc          31 (M2.b 20, M3.b 8, M3.a 2,    37 (M2.b 29, M3.b 6, M4.b 2)
             M2.d 1)
lvs          16 shorts                       25 shorts
setup, slow  -1.342 ns, 435 endpoints        -1.340 ns, 434 endpoints
hold, fast   -0.016 ns (7), removal -0.025   -0.015 ns, removal -0.024
electrical   32 slew, 26 capacitance pins,   32, 25, 10 ports
             10 ports without a buffer
===========  ==============================  ==============================

The router's leftovers sit in the northeast corner, where selection and
track-back meet the east pins (1,080 to 1,160 um in x, 940 to 1,120 um in
y). The tile's timing repair, which buffers its ports and splits the two
clock leaves, made setup worse (R10) and is not taken, so the ports and the
clock slew stay open.
