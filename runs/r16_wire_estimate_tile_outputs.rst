R16 The top's wire estimate, buffers at the tiles' outputs, and two repair rounds
================================================================================

The top was laid out again from synthesis with the tile of R14, at the
causes of R15's one short and its worst setup paths. The RTL is that of
R13 at both levels, and the tile's layout and views are R14's.

Causes read on R15's databases
------------------------------

- **The short in the channel between tiles 2 and 3.** After R15's global
  route the channel held 208 cells (129 after placement), nearly all
  buffers: ``wire`` and ``u_seg_ring`` buffers on the long nets from the
  feeder in the west strip to the segment ring's registers by the SRAMs
  (``u_seg_ring/net17781``: from (191, 1,773) to (1,260, 1,278) um, a
  ``buf_16`` at each end), hold buffers and the feeder's and readout's
  repair buffers. Their nets must run east and west inside the channel's
  five rows of global-route cells; 26 of the 28 overflow lay in the cells
  that straddle the tiles' edges (Metal4 blocked over the tiles, Metal2
  taken by the rows: no vertical capacity), where the nets spilled onto
  Metal5 over the tiles, and 3 at the channel's east end. The tree stage's
  repair had inserted 1,466 buffers on 1,015 nets (1,267 slew misses at its
  50% margin), with signal wires estimated at the platform's 2.07 ohm/um, a
  figure correlated on small designs that route on Metal2 and Metal3. The
  top's long wires run on Metal4 and Metal5, at 0.63 and 0.68 ohm/um.
- **The worst setup path.** ``u_tile3/cand_data[16]`` drove 151 fF over
  615 um to its first buffer, in the east strip at the channel's height.
  The tile's view gives 3.68 ns from its clock pin to that output at that
  load, and 2.88 ns at 10 fF; the resizer buffers a long wire where its
  length runs out, not at the driving pin.

The changes (commit ``d7fb2e4``)
--------------------------------

- ``flow/nerite_htf/set_rc.tcl``: the platform's layer values, then signal
  wires at Metal4's (``LAYER_PARASITICS_FILE``, read in every stage before
  routing, and again after the flow's detailed placement, which reads the
  platform's own file after its hooks).
- ``flow/nerite_htf/tile_outputs.tcl``: each tile output whose farthest
  load lies over 250 um away gets an ``sg13g2_buf_8`` 3 um outside the
  tile's edge, before the resizer runs: 911 outputs (cand_data of every
  tile, and scan outputs).
- ``CHANNEL_EDGE_ROWS`` (``macro_halo.tcl``) blocks rows along the tiles'
  edges in the channels. Run beside the first as a second variant, with 2
  rows, to test whether the pins in the straddling cells were the cause.

Both variants ran from synthesis to the global route side by side, at 8
threads each:

=============================  ==========  ==========  ==================
Stage                          R15         R16         R16, 2 edge rows
=============================  ==========  ==========  ==================
Channel 2-3 cells, placement   129         56          55
Tree stage: repair buffers     1,466       346         343
Tree stage: hold buffers       811         9           385
Tree stage: setup after        -1.44       -0.05       0.00
Global route overflow          28          0           0
Global route: setup            -0.657      -0.649      -1.010
Global route: hold             -0.322      -0.033      -0.048
=============================  ==========  ==========  ==================

(slow corner; the tree stage's figures on placement parasitics with each
run's own wire estimate, so R15's and R16's do not compare; the global
route's after its repair, on its own parasitics, estimates). Both reached
no overflow, so the pins at the tiles' edges were not the cause; the first
variant, without edge rows, went on.

The route
---------

The detailed route took 39 minutes (R15: 57) and ended its own iterations
with no violation; its five antenna rounds, after 945 antenna violations,
left none and one antenna net. The route repair (``make top-eco``) ended
with no router violation. On its own extraction:

::

    timing_eco: before the repair
    worst slack max -1.055
    worst slack min -0.218
    timing_eco: before the repair: 80 setup and 11 hold endpoints missed; 3 slew and 3 capacitance violations

A run of the command on that route repair (``--only
slack,electrical,clocks,routing,lvs,antenna,macros``) passed routing,
LVS, antennas and macros; routing and LVS failed only because their
pending rows had nothing left to cover, and the rows are removed. Setup
missed by 1.175 ns at 94 endpoints (``ro_ready`` into the readout's output
words, through two hold buffers of 0.63 and 0.85 ns and an
``sg13g2_a21oi_1`` driving 73 fF), and the merges again (``u_tile2`` through
its new output buffer, then an ``sg13g2_nor3_1`` driving 97 fF at 1.89 ns
of slew). Hold missed by 0.101 ns at 3 scan data pins, port skew was
0.759 ns.

The global route had read -0.649 ns on two endpoints. The routed paths
differ from it at gates of the smallest sizes that drive long wires, which
the repairs at the tree and the global route had left alone while their
estimates kept these paths out of the failing set.

Two rounds of the timing repair on the routed database
------------------------------------------------------

Up to R15 the finish took the route repair, because the timing repair's
rounds of R11 and R14 had left shorts and antenna nets after their
reroute. Here each round's reroute ended with no router violation:

=====================================  ==========  ========  =========  ======
On the stage's own extraction          Setup (ns)  TNS (ns)  Endpoints  Hold
=====================================  ==========  ========  =========  ======
Route repair (input of round 1)        -1.055                80         -0.218
Round 1 (``make top-timing-eco``)      -1.167      -15.55    32         0.050
Round 2 (``make top-timing-eco2``)     0.055       0.000     0          0.044
=====================================  ==========  ========  =========  ======

Round 1 buffered the weak drivers of the readout's and the merges' paths
(``path_buffer``) and left the feeder's paths into its collect tags, frame
words and the tile controls' threshold gates, through three fanout buffers
of the global route's repair, each an ``sg13g2_buf_2`` driving 0.3 pF
(about 1 ns each). Round 2 sized and buffered those. The antenna repair
then follows round 2 (``TOP_ANTENNA_FROM``), and the finish takes it
(``TOP_FINISH_FROM=5_7_antenna_eco``, now the default).

Sign-off
--------

The finish took the antenna repair after round 2 (its antenna rounds
found 26 nets after the rounds' reroutes and left none, with no router
violation). One full run of the command with ``--record``:

::

    SIGNOFF OPEN nerite_htf (not signed off): 26 passed; open: slack, clocks, electrical, levels

- ``routing``, ``lvs``, ``antenna`` and ``macros`` pass, and the pending rows
  ``nerite_htf:routing`` and ``nerite_htf:lvs`` are removed. DRC ran the
  kit's 590 main rules in 3,109 s and found nothing.
- ``slack``: setup -0.110 ns at 3 of 9,550 endpoints (TNS -0.143 ns),
  ``ro_ready`` into ``u_readout/reserved[4]``; hold is met at every corner
  (+0.044 ns). R15: -0.778 ns at 72 endpoints, hold -0.096 ns.
- ``clocks``: port skew 0.754 ns at the slow corner against 0.5
  (``u_feeder/input_hits[3]`` at 4.521 ns, mean 5.275 ns; R15: 0.659 ns),
  and clock slew 155.4 ps against 150 at two feeder registers at the
  typical corner. ``scripts/clock_boundary.tcl`` on the same parasitics reads
  the top's port registers from 4.944 to 6.092 ns, the tiles' clock pins at
  2.76 to 2.96 ns, and each tile's facing registers within 0.33 ns of their
  mean.
- ``electrical``: slew at 3 pins (2.656 ns at ``tile_antenna_334/A``),
  capacitance at 4 (349.2 fF at ``u_feeder/g_request[0].data[15]/Q``), fanout
  at 3 clock drivers (``clkbuf_0_u_sorter/u_merge_01/g_beat[0].gated_clk``
  16, ``clock_tap_rings_1`` 12, ``clock_tap_rings_0`` 11). R15: 7, 6 and 2.
- ``levels``: the tile's run of R14 is open on its slack.
- Standard-cell area 727,050 um2 (R15: 759,404), wire length 8.42 m
  (R15: 8.86 m).

Round 2 read +0.055 ns on its own extraction where sign-off reads
-0.110 ns, on the readout's paths behind ``ro_ready``. The cause is not the
extraction but the constraints: the functional SDC times each port from
the register whose clock arrives at the mean of the port registers
(``at_mean_arrival``), and that register is chosen when the SDC is read. The
repair rounds load ``5_1_grt.sdc``, written at the global route, which
names ``u_cdc/status_hold[75]/CLK``; sign-off reads the SDC on the routed
clock and names ``u_readout/copy_remaining[3]/CLK``. On sign-off's slow
parasitics these clock pins stand at 5.292 and 5.482 ns, so the rounds saw
``ro_ready`` arrive 0.19 ns earlier than sign-off does. A round that reads
the mode's SDC again on the routed clock would repair against sign-off's
budgets; it was not run.

The scan shift simulation and the four-state check ran on the final
netlists (the top of R16, the tile of R14): ``scan_shift: PASS`` at both
levels, ``xcheck: PASS``.

Power
-----

``make power`` on the netlists and parasitics that sign-off judged (the top
of R16, the tile of R14), typical corner, mW:

=====  =============  =========  =====  ==========  ======  =====  =====  =====
Load   Clock network  Registers  Logic  Macro pins  Cells   Ratio  Limit  SRAMs
=====  =============  =========  =====  ==========  ======  =====  =====  =====
0%     10.17          3.19       3.03   0.03        16.42   0.098  0.15   16.36
8%     40.86          18.23      14.54  0.15        73.78   0.438  0.45   17.11
30%    59.03          43.05      66.02  0.22        168.32  1.000         19.00
=====  =============  =========  =====  ==========  ======  =====  =====  =====

``POWER PASS`` (R15: 0.098 and 0.438).

Flat timing
-----------

``make flat-timing`` on the top's sign-off netlist and parasitics and the
tile's of R14 fails with 2 findings (R15: 7): setup -0.248 ns at the slow
corner on 1 of 416 paths from the top into the tiles, in the functional
mode. The tiles' outputs into the top meet setup by +0.119 ns (R15:
-0.809 ns), paths between tiles by +0.778 ns, hold is met on every path
(the halo links by +0.147 ns at the fast corner; R15: -0.177 ns on the
top's own paths), and the shift mode passes. Inside a tile setup is
-0.220 ns.

A third round, not taken
------------------------

Since round 2's extraction read the readout's paths 0.16 ns more
optimistically than sign-off, a third round on the antenna repair ran with
a setup margin of 0.2 ns (``make top-timing-eco3``), then its own antenna
repair (``make top-antenna-eco2``). On its own extraction only 6 endpoints
lay within the margin; it resized 8 cells (``makeBufferedNet`` failed on the
readout's driver ``u_readout/place13550``) and read +0.035 ns after its
reroute. Finished in a folder of its own (``TOP_FINISH_FROM=5_9_antenna_eco2``)
and judged by the command on slack, electrical and clocks alone:

::

    fail setup/func/slow_1p08V_125C: -0.01022 ns (at least 0), ro_ready to u_readout/reserved[4]$_DFF_PN0_/D; 1 of 9550 endpoints miss

with the same electrical and clock misses as the run above. A full run of
the command on it then ended:

::

    SIGNOFF FAIL nerite_htf (not signed off): 26 passed; failed: record; open: slack, clocks, electrical, levels

with setup -0.010 ns at 1 endpoint, hold +0.044 ns, capacitance at 3 pins
and otherwise the misses of the run above; DRC found nothing (3,069 s).
``record`` failed only because that run was made from a checkout of commit
``ec663b1``, whose ``runs/signoff.csv`` still held R15's figures. ``make
power`` on it gave 0.098 and 0.438 (``POWER PASS``), and the scan shift
and four-state checks passed. Since this record, the views, their
checksums and the figures above were made on round 2's finish, the finish
keeps round 2's antenna repair; the third round is the next finish, with a
recorded run.

