R03 Placement of both levels at 12 rows
=======================================

Both levels were rebuilt from a clean work folder with ``make top-place
NUM_CORES=8`` (18 minutes): the tile through synthesis, floorplan and
placement, its abstract in one session a corner, then the top with the tile
as a macro. Scan flops and clock gates are in, timing is at the slow corner
with 5% OCV and 0.25 ns of setup uncertainty, and clocks are ideal.

Synthesis (ORFS, hierarchical, area script of ABC, ABC buffers removed):

===========  ======  =====  ==========  ===========================
Level        Cells   Flops  Area (um2)  Note
===========  ======  =====  ==========  ===========================
htf_tile     54,689  3,301  608,178     ROWS 12
htf_tile     62,120  3,679  695,579     ROWS 16, a copy in build/
htf_tile     68,555  4,093  767,923     ROWS 20, a copy in build/
nerite_htf   25,330  4,072  380,137     own logic, tile as a macro
===========  ======  =====  ==========  ===========================

The first detailed placement missed by 0.46 ns in the tile and 0.36 ns at
the top. The worst tile path starts at a selection slot register whose
smallest flop drives 0.17 pF (0.95 ns clock to output), then the track-back
window multiplexer, whose select lines need 2 ns of buffering::

    u_select/slot_data[97]/Q              0.95
    track-back centre adder               3.04
    buffer tree of the centre bits        5.37
    nearest-segment priority              7.75
    u_trackback/cand[183]/D               8.13   required 7.67, slack -0.46

The stock placement step repairs only slew, capacitance and fanout, so such
drivers stay at their smallest size until the clock tree step. The detailed
placement hook now runs ``repair_timing -setup`` and a second legalization
before the database is written.

======================  ================  ================  =================
Level                   Global placement  Detailed          After repair
======================  ================  ================  =================
htf_tile WNS / TNS      -0.301 / -5.35    -0.461 / -13.45   -0.023 / -0.140
nerite_htf WNS / TNS    -0.591 / -6.04    -0.360 / -5.38    -0.008 / -0.050
======================  ================  ================  =================

After repair the tile holds 68,206 instances on 768,083 um2 (60.9% of its
core). ``scripts/check_floorplan.tcl`` passes on both placed databases:
tile 8 chains of at most 409 flops, top 37 chains of at most 962, notch
free, channels 37.8 um, SRAMs MX below and R0 above. No clock tree, hold or
fast-corner timing was run, and the parasitics are placement estimates.

An earlier attempt to shorten the cluster's third stage (batch token copies,
a registered seed, counts moved into stage 2) gave -1.21 ns in the tile
because the track-back change that came with it raised the fanout of the
column bits, and it was not kept.
