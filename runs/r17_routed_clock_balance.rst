R17 Fourth and fifth repair rounds: the routed clock's reference, port registers, drivers and hold buffers
=========================================================================================================

Two more timing repair rounds on R16's routed top, from the antenna repair
after its third round (``5_9_antenna_eco2``), at the causes of that round's
misses at sign-off. The RTL is that of R13 at both levels, the top's layout
that of R16 up to its third round, and the tile's layout and views R14's.

Causes read on R16's third round
--------------------------------

A full run of the command on the third round (unrecorded, R16) read these
misses; the figures below come from its slow corner's parasitics, read in
OpenSTA with the functional SDC, and from the R16 views read back
(``make views-readback``).

- **Setup -0.010 ns from ro_ready into u_readout/reserved[4].** The repair
  rounds read the SDC written at the global route, whose port delays refer
  to the register then at the mean clock arrival; after the route that
  register stood 0.19 ns before the one that sign-off picks
  (``91ae462``). And reserved[] are clocked at 4.76 ns, 0.51 ns before the
  mean of 5.275 ns.
- **Port skew 0.754 ns against 0.5.** Sign-off holds each register on a
  port path within 0.5 ns of the mean arrival of all 3,958 trg_clk
  registers. The feeder's 128 input_hits registers stood at 4.52 to
  4.88 ns, the readout's reserved[] and accept_pin at 4.76, the sorter's
  trk_first and trk_valid at 4.71 and its trk_data at 4.80 to 4.83, all
  early, and the readout's 66 ro_* registers at 5.78 to 5.80, late. Each
  group hangs from its own subtree: the feeder's input registers from
  ``clkbuf_regs_6_``, ``clkbuf_regs_5_``, ``clkbuf_regs_4_`` and the
  whole of ``clock_tap_feeder_3``; reserved[] from ``clkbuf_regs_2_``; the
  ro_* registers behind the readout's output gate, which
  ``clock_retap_3`` drives through 0.30 pF at 0.38 ns.
- **Fanout.** ``clock_tap_rings_1`` drives 12 clock pins,
  ``clock_tap_rings_0`` 11, and the root buffer of merge_01's beat-0 gate
  16, against 8.
- **Clock slew 155 ps at typical** at two of the feeder's count registers,
  at the end of a 0.21 pF leaf net whose wire takes 82 ps.
- **Slew 2.66 ns** at the diodes on the tiles' ``scan_mode`` inputs: one net
  from an ``sg13g2_buf_4`` at the south edge up all four tiles, 4.3 mm.
- **Capacitance** 304 to 349 fF against 300 at three flops that drive long
  wires to a ``wire`` buffer, and slew 0.604 ns against 0.595 at one SRAM
  address pin, driven by an ``sg13g2_buf_2``.
- **Flat timing.** ``make views-readback`` on R16's views read the worst
  path from the top into a tile at +0.200 ns in the views and -0.210 ns
  flat, on the flow's extraction, and ``make flat-timing`` on sign-off's
  parasitics read the feeder's ``input_layer[1]`` into tile 0's
  ``beat_end``, through the tile's 1.31 ns hold buffer on that input, at
  -0.248 ns: the tile's Liberty view carries no derate on the tile's own
  tree and input path. Paths between tiles read 1.026 ns in the views
  against 0.818 flat; the tiles' outputs into the top agree within
  0.02 ns.

The fourth round
----------------

- ``flow/common/eco/reference_sdc.tcl`` and ``ECO_ROUTED_SDC=1`` in
  ``timing_eco.tcl``: the round extracts the routed database first, and a
  session of its own reads the flow's SDC on it with the slow corner alone,
  as sign-off reads each corner, and writes it out with the register that
  it picked. The repair loads that SDC. (OpenSTA cannot replace an input
  delay that has a reference pin, so the SDC is not read again in the
  repair's own session.) On R16's sign-off parasitics the session picks
  ``u_readout/copy_remaining[3]``, as sign-off did.
- ``flow/nerite_htf/eco/clock_eco.tcl`` (``ECO_EDIT_TCL``), after the
  incremental global route starts and before the repair:

  - sg13g2_buf_2 cells ahead of the port registers' subtrees: 3 before
    ``clkbuf_regs_6_``, ``clkbuf_0_clock_tap_feeder_3_net`` and the gate
    of the feeder's ``g_request[5]``, 2 before ``clkbuf_regs_5_`` and
    ``clkbuf_regs_2_``, 1 before ``clkbuf_regs_1_``, ``clock_tap_south_1``
    and the sorter's trk_control gate. The count of each leaves the paths
    that the group launches most of their slack: the feeder's input
    registers reach the tiles' root gates with 0.34 and 0.36 ns to spare,
    those behind ``clkbuf_regs_5_`` reach tile 0's win_end with 0.16 ns,
    so that group gets the least.
  - A copy of ``clock_retap_3``, ``clock_tap_rings_1``,
    ``clock_tap_rings_0`` and merge_01's beat-0 root buffer beside each,
    taking the half of the driver's sinks on the far side, and a copy of
    the feeder's count leaf buffer among its far sinks.
  - An ``sg13g2_buf_8`` beside each tile's ``scan_mode`` pin, in a chain
    from the south.
  - An ``sg13g2_buf_8`` after each of the three flops on long wires, and a
    fourth that variant B's sign-off read at 301 fF, and the SRAM address
    driver one size larger.

- ``flow/nerite_htf/eco/tile_view_margin.tcl`` (``ECO_SDC_TCL``): in the
  repair's session only, a setup uncertainty of 0.70 ns at the tiles'
  ``trg_clk`` pins, the clock's 0.25 ns and the 0.45 ns by which the views
  read paths into a tile optimistically. Sign-off keeps the functional SDC.

Five variants of the round ran one after the other, each from the same
``5_9_antenna_eco2.odb``. The figures are the round's own at its end, on
its own extraction, read with the functional SDC and without the view
margin, by the project's reading of each port register's clock arrival
(midway between early and late, as ``at_mean_arrival`` reads it, against
the mean of all trg_clk registers); the round's log gives them with the
margin. The second variant went on through its antenna repair and
finish to a full run of the command; the next run emptied its folder
before its DRC had been read, and its other checks are given below from
its log.

====================================  =========  =========  =========  =========  =========
Variant                               A          B          C          D          E
====================================  =========  =========  =========  =========  =========
View margin at the tiles (ns)         none       0.45       0.45       0.45       0.45
Repeaters on long wires               no         no         yes        no         no
Copies of the clock drivers           at sinks   at sinks   at sinks   beside     beside
fifo_count, g_request[5] delayed      no         no         no         no         yes
Setup before, with margin (ns)        -0.055     -0.232     -0.232     -0.232     -0.232
Setup after, with margin (ns)         +0.064     -0.307     -0.396     -0.307     -0.307
Worst path into a tile, views (ns)    +0.064     +0.143     +0.054     +0.143     +0.143
Setup after, no margin (ns)           +0.064     +0.100     (n/r)      -0.005     +0.008
Hold after (ns)                       +0.016     +0.016     (n/r)      +0.018     +0.021
Port skew, own reading (ns)           0.392      0.392      (n/r)      0.485      0.394
Nets changed                          630        633        (n/r)      204        207
====================================  =========  =========  =========  =========  =========

(n/r: not read.) The port skew of A and B leaves out the registers at the
scan chains' ends, which sign-off counts (``scan_out`` is an output in the
functional mode too); D and E count them. D's worst is
``u_feeder/g_request[5].data[11]``, which ends a chain; E delays its
request register's gate by three ``sg13g2_buf_2`` and the readout's
``clkbuf_regs_1_`` by one.

- **B at sign-off.** The run of the command on B's finish read setup met at
  every corner, clock slew and fanout met, routing and LVS clean and one
  capacitance miss (301 fF), but hold -0.250 ns at the slow corner from the
  feeder's ``g_request[6].data[14]`` into ``u_seg_ring/g_write[6]`` and
  -0.016 ns at the fast one, and port skew 0.707 ns (mean 5.41 ns). Its
  parasitics showed the cause: B's copy of ``clock_tap_rings_1`` stood among
  its sinks, 0.45 mm from the ``sg13g2_buf_2`` that ends the tap's delay
  chain, and that cell then drove 0.135 pF at 0.39 ns instead of 0.11,
  0.28 ns late for every register under the tap. The round had read the net
  as ideal: its name is also an instance's name, and the flow's SPEF reader
  drops the parasitics of such nets (STA-1652 on their internal nodes; 100
  nets, all in the tree's delay chains). D and E place each copy beside its
  driver, except the feeder's count leaf, whose far sinks the copy serves.
- **C.** The worst path's wires cross tiles 1 and 2 on Metal5, and a point
  over a tile moves to 5 um outside its nearest edge, so two of the three
  repeaters stood at a tile's edge, away from the route, and the path lost
  0.09 ns. It is left out.

E is the round that the finish takes. Its antenna repair found 3 antenna
nets, added 4 diodes and routed with no violation.

The fourth round at sign-off
----------------------------

A run of the command on E's antenna repair and finish read, before it was
stopped in its DRC: setup -0.058 ns at 2 endpoints from ``ro_ready`` into
the readout's ``ro_data[37]`` (TNS -0.070 ns), hold met at every corner
(+0.015 ns at the fast one), and the clocks (port skew, clock slew) and
every electrical limit met, where R16 had missed port skew, clock slew,
3 slews, 4 capacitances and 3 fanouts; routing, LVS, antennas,
equivalence, gate-level runs, coverage, mutants and power passed. Its only
misses besides levels were that setup and the pending rows of the clocks
and electrical checks, which no longer had a miss to stand for.

The path from ``ro_ready`` ran through two delay cells that an earlier
round's hold repair had put on it, ``u_readout/hold18234``
(``sg13g2_dlygate4sd2_1``, 0.36 ns) and ``u_readout/hold17606``
(``sg13g2_dlygate4sd1_1``, 0.57 ns at 61 fF), where hold through them had
0.48 and 0.52 ns to spare at the fast corner. The round had read the
path at +0.008 ns on its own extraction.

A fifth round
-------------

``flow/common/eco/hold_cells.tcl`` (``make top-timing-eco5``, as the edit
of the round): every delay cell on a path below 0.15 ns is made an
``sg13g2_buf_4`` in place, and put back if hold through it then falls below
0.15 ns at either corner; the rest of the round is the fourth's, with the
SDC read again on the routed clock and the view margin. It made 22 of 22
delay cells buffers (hold through them from 0.41 to 0.72 ns down to 0.25 to
0.52 ns), rerouted 56 nets with no router violation, and left one endpoint
below zero, the path into tile 0 under the view margin (+0.147 ns
without it), with hold at +0.028 ns. Its antenna repair found no antenna
net, and its router ended with no violation. The finish takes it
(``TOP_FINISH_FROM=5_13_antenna_eco4``, now the default).

Sign-off
--------

A full run of the command on the fifth round's finish ended in
``SIGNOFF FAIL nerite_htf`` with 26 checks passed: its slack, clocks and
electrical checks had no miss left, and failed only because the pending
rows of R16 still stood for them; its levels check was open. Its DRC ran
the kit's 590 main rules in 3,217 s and found nothing. With the three rows
removed, a second full run with ``--record`` on the same layout ended in
``SIGNOFF OPEN nerite_htf``: 29 checks passed (DRC in 3,681 s, clean),
among them slack, clocks,
electrical, routing, DRC, LVS, antennas, equivalence, gate-level runs,
coverage, mutants, power and IR drop (0.084% VSS, 0.107% VDD), and only
levels open.

=========================  ===============  ===============  ===============
Figure                     R16              R17, round 4     R17, round 5
=========================  ===============  ===============  ===============
Setup, slow (ns)           -0.110 (3)       -0.058 (2)       +0.094
Hold, worst corner (ns)    +0.044           +0.015           +0.024
Port skew (ns, 0.5)        0.754            met              0.446
Clock slew, typical (ps)   155.4            met              135.8
Slew / cap / fanout        3 / 4 / 3        0 / 0 / 0        0 / 0 / 0
DRC, main rules            clean            not read         clean
LVS, routing, antennas     pass             pass             pass
Cell area (um2)            727,050          (n/r)            728,883
=========================  ===============  ===============  ===============

Flat timing, power and views
----------------------------

- ``make flat-timing`` on the sign-off netlists and parasitics (the top's
  of this run, the tile's of R14) fails with 2 findings, both the one path
  above: setup -0.316 ns from the top into tile 0 at the slow corner
  (R16: -0.248 ns). The tiles' outputs into the top meet setup by
  +0.182 ns (R16: +0.119), paths between tiles by +0.779 ns, hold is met
  on every path (+0.147 ns on the halo links, +0.201 ns from tile to top,
  fast corner), and the shift mode passes. Inside a tile setup is
  -0.220 ns, as in R16.
- ``make power`` on the top of this run and the tile of R14: 0.098 of full
  load with empty frames and 0.439 at 8% occupancy (limits 0.15 and 0.45),
  full load 168.49 mW of standard cells and 19.00 mW of SRAMs, POWER PASS.
- ``make views-readback`` on the new views fails with 2 findings: the
  views read the paths from the top into a tile +0.177 ns against -0.232 ns
  flat (on the flow's own extraction), and those between tiles 1.026
  against 0.819 ns; the tiles' outputs into the top (+0.222 against
  +0.192 ns) and every hold check agree within 0.05 ns.
- The views' SHA-256 are in ``runs/r17_views.sha256``; the netlist, GDS,
  SPEF and Liberty of the top differ from R16's, its LEF and SDC repeat.

What stays open
---------------

- The top's levels check reads the tile's run (R14) as open on its slack;
  the top is open on nothing else.
- Flat timing: the worst path from the top into a tile, the feeder's
  ``input_layer[1]`` into tile 0's ``beat_end`` through tile 0's 1.31 ns
  input hold buffer, misses by 0.316 ns (R16: 0.248 ns), and the tile's
  views read it 0.41 ns better. Three attempts: R16's layout, R17's repair
  with a 0.45 ns margin at the tiles' clock pins, which the path's wires
  (0.35 to 0.76 ns each, across tiles 1 and 2 on Metal5) do not let it
  reach while port skew takes its launch register 0.24 ns later, and
  R17's repeaters on those wires, which stood at the tiles' edges and lost
  0.09 ns. The fixes lie in the tile: its input hold buffer, or a tile view
  with its own derates.
- The tile's setup (-0.250 ns) and its RTL register stage, as before.

Noticed and left alone
----------------------

- The flow's SPEF reader drops the parasitics of the 100 delay-chain nets
  whose names are also instance names, so a repair round reads them as
  ideal; only a far cell joined to one of them matters (variant B).
- The repair's own extraction reads the clock earlier than sign-off's
  parasitics do: on the third round's database, a mean arrival of 5.183 ns
  against 5.275 ns, and setup on the path from ``ro_ready`` 0.07 ns
  apart in the fourth round. The rounds keep a margin for it.
