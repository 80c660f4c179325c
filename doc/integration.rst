Chip integration
================

``nerite_htf`` is placed in the chip as one hard block with an L-shaped
outline. The chip's link serializer sits in the notch at the northeast
corner, facing the track output and the readout stream. Inside the block,
four copies of the hardened tile ``htf_tile`` stand in one column and six
SRAMs lie under the notch. You connect the block through its signal pins on
Metal2 and Metal3, its supply pins on TopMetal1, and two clocks. Everything
else inside the block is closed.

The figures that follow from the layout change with every new layout. They
stand once, in the table at the end of this page, with the run that gave
them. The text refers to that table.

Outline and placement
---------------------

The LEF gives the bounding box as the block's size. The notch is the
rectangle from the inner corner of the L to the northeast corner of that
box. The LEF obstructs
every layer up to TopMetal1 over the L and leaves the notch free on all
layers, so you can place the serializer there and route to it. Note that
a placer that keeps the whole bounding box of a macro free must be told to
allow cells in the notch.

The west edge must face the segment finder, because the segment input
arrives there in phi order.

Pins
----

Every signal pin lies on the block's outer edges or on the two inner edges
of the notch.

====================  ==========================================  =======
Edge                  Ports, in order                             Layer
====================  ==========================================  =======
west                  ``seg_hits[0:63]``, ``seg_valid``,          Metal3
                      ``seg_first``, ``seg_layer``,
                      ``seg_hits[64:127]``, north to south
notch, facing east    ``trk_valid``, ``trk_first``, ``trk_data``  Metal3
notch, facing north   ``ro_valid``, ``ro_ready``, ``ro_last``,    Metal2
                      ``ro_data``
south                 ``scan_in``, ``scan_out``, ``scan_en``,     Metal2
                      ``scan_mode``, resets, clocks, register
                      port, ``l1a_valid``, west to east
====================  ==========================================  =======

Each signal pin of the LEF carries the antenna areas of the cells on its
net inside the block (``ANTENNAGATEAREA`` for inputs, ``ANTENNADIFFAREA``
for outputs), so the chip's antenna check counts the gates behind the
pins. The tile's LEF carries them in the same way. The interface
description lists the ports and their functions.

Power grid
----------

The block's grid ends on TopMetal1 in vertical straps of 2.2 um at a pitch
of 37.8 um for each supply, which are the ``VDD`` and ``VSS`` pins of the
LEF. Under the notch the straps end at its lower edge. TopMetal2 is left
to the chip, so you join the block with horizontal TopMetal2 straps that
cross the TopMetal1 pins and drop TopVia2 at every crossing.

The static drop is shared between the levels at 3% of the supply for each
rail:

=================================  ==============
Part                               Budget
=================================  ==============
Tile, rails to its Metal5 pins     2.0%
Top, tile pins to TopMetal1 pins   1.0%
=================================  ==============

Both figures are measured with ideal supplies on the pins of the level
above, so the top's 1.0% holds only when every TopMetal1 strap is fed
along its whole length. Your grid's drop from the pads to the block's
TopMetal1 pins comes on top of the 3% and belongs to the chip's own budget.

Clocks
------

``trg_clk`` (120 MHz) and ``cfg_clk`` (40 MHz) enter on the south edge and
are asynchronous to each other. Each drives its own tree inside the block,
and the insertion delay from the pin to the registers is given in the
table at the end. The Liberty views carry it as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins.

The port budgets below count from the mean arrival of the clock at the
block's registers, not from the clock pin. Your tree must therefore reach
the block's clock pin earlier than the chip registers that talk to the
block by the insertion delay, the same way as a tree balances any macro
with internal latency. With propagated clocks and the Liberty views, the
chip's timing run does this for you.

Port timing
-----------

All budgets hold at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, 0.25 ns of setup and 0.05 ns of hold uncertainty. The block was
timed with ``sg13g2_buf_4`` driving each input and 20 fF on each output.

==============  =============  =======  ===================
Interface       Ports          Clock    Budget in the block
==============  =============  =======  ===================
Segment input   ``seg_*``      trg_clk  input 3.3 ns
Track output    ``trk_*``      trg_clk  output 2.9 ns
Level-1 accept  ``l1a_valid``  trg_clk  input 4.2 ns
Readout stream  ``ro_*``       trg_clk  4.2 ns both ways
Register port   ``reg_*``      cfg_clk  12.5 ns both ways
Scan            ``scan_*``     both     30% of the period
==============  =============  =======  ===================

A budget is the share of the period that the chip's side may take.
``ro_ready`` is the one input that does not go straight into a register.
It drives the hold enable of the readout register, and its 4.2 ns leave the
block 3.9 ns. In scan shift (``shift`` mode, 25 MHz) every port has 30% of
the 40 ns period. The constraints of both modes are delivered with the
views, and they name the signoff helper ``/opt/signoff/sdc.tcl`` for the
mean clock arrival, which you replace by your own reference if your timing
run does not have it.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the block. They need both clocks running
for their whole minimum length:

=============  ================  =========================================
Reset          Minimum length    Clears
=============  ================  =========================================
``trg_rst_n``  125 ns            frames in flight, accept queue, FIFO,
                                 rings' written-frame count, status counters
``cfg_rst_n``  100 ns            registers to their defaults
=============  ================  =========================================

At power-up you start both clocks, assert both resets together for at
least 125 ns and release them in any order. The register port then works
once ``reg_ack`` answers. After the release of ``trg_rst_n`` the trigger
domain drops beats and accepts, without counting them, until the first
configuration copy after the release has landed. A ``FRAMES`` register
that counts up shows that frames are being taken. Register writes made
before that copy are carried by it.

Either reset can also be asserted alone. ``trg_rst_n`` alone drops the
frames in flight and the ring contents, while the registers keep their
values. ``cfg_rst_n`` alone restores the register defaults, and the trigger
domain runs on with its last copy until the defaults reach it.

Scan
----

Every flop is a muxed-D scan flop on one of 37 chains, each within one
clock domain. ``scan_mode`` is static: high in test, it bypasses the reset
synchronizers so that the reset pins control the flops directly.
``scan_en`` selects shift and is the test enable of every clock gate. The
SRAMs are not tested by scan.

===========  ===========  =============================================
Chains       Clock        Place
===========  ===========  =============================================
0 to 31      trg_clk      tile *t*, its chain *k* on bit 8\ *t* + *k*
32 to 35     trg_clk      top
36           cfg_clk      top
===========  ===========  =============================================

The timed test mode is ``shift``, with ``scan_mode`` high and both clocks
at 25 MHz. The block's shift mode leaves ``scan_en`` free, so the change
from shift to capture is timed into every scan flop and clock gate within
the 40 ns period. The tile's own shift mode holds ``scan_en`` high, and its
functional mode times it. The chain lengths are given in the table at the
end.

Hand-off views
--------------

``make views`` writes the views of both levels from the databases that
sign-off judged, under ``build/handoff/nerite_htf`` and
``build/handoff/htf_tile``, with the SHA-256 of each in
``MANIFEST.sha256``. The tile's views are needed only to rebuild or check
the top.

=========================  ===========================================
File                       Contents
=========================  ===========================================
``6_final.gds``            layout
``LEVEL.lef``              abstract, with antenna areas on every pin
``LEVEL_slow.lib``         timing at 1.08 V, 125 C, maximum RC
``LEVEL_fast.lib``         timing at 1.32 V, −40 C, minimum RC
``LEVEL_typ.lib``          timing at 1.20 V, 25 C, for power
``6_final.v``              netlist
``6_final_slow.spef``      parasitics at maximum RC (nominal × 1.12)
``6_final_fast.spef``      parasitics at minimum RC (nominal × 0.88)
``LEVEL.func.sdc``,        constraints of the functional and scan
``LEVEL.shift.sdc``        shift modes (the top adds ``func_mode``)
=========================  ===========================================

Each Liberty view is written in an OpenROAD session with that corner alone
and from the mode's constraints without ``set_driving_cell``, so that
neither another corner's clock-to-output nor a boundary driver is counted
into its arcs. The SRAM macros are timed from the kit's views at
−55 C for the fast corner.

To check a new set of views, you keep the manifest of a release and run
``make views VIEWS_RECORD=FILE``. The LEF, the netlists and the SDC must
repeat exactly. The GDS, Liberty and SPEF carry dates or rounding from the
tools, so a difference in them is listed but does not fail.
``make views-readback`` places and times the top against the tile's LEF and
Liberty, compares the worst boundary slack with flat timing of both
netlists, and draws the top's LEF. The two must agree within 0.05 ns. On
the present views they do not (table below): the tile's views read the
paths from the top into a tile 0.46 ns, and the paths between tiles
0.17 ns, more optimistically than flat timing, and hold into a tile
0.06 ns, since the tile's Liberty view carries no derate on the tile's
own clock tree and input paths (run R23). The tile's outputs into the top
agree within 0.05 ns. You judge the paths into the tile by flat timing, or
give them that margin: the top's repair rounds do
(``flow/nerite_htf/eco/tile_view_margin.tcl``).

Figures of the present layout
-----------------------------

The outline comes from the revised top's floorplan (R13, unchanged up to
R23), the port registers' clock from the full sign-off run on the top of
R23, the tile's figures from its views and netlist of R13, and power and
the boundary slack from R23 (the top of R23 and the tile of R22). Figures
on placement estimates are marked as estimates.

==========================================  ==================  ===========
Figure                                      Value               Run
==========================================  ==================  ===========
Bounding box                                2920.80 x           R13
                                            4917.78 um
Notch                                       1168.32 x           R13
                                            1965.60 um
Inner corner of the notch                   x 1752.48 um,       R13
                                            y 2952.18 um
``trg_clk`` insertion delay at the port     mean 4.99 ns,       R23
registers (slow corner, sign-off)           latest 5.41 ns,
                                            skew 0.42 ns
Tiles' ``trg_clk`` pins (slow corner,       2.76 to 2.96 ns     R16
extracted, ``clock_boundary.tcl``)
Tile ``trg_clk`` insertion delay            1.78 to 2.19 ns     R13
(slow view)
Flops per chain, tile chains                411 to 412          R13
Flops per chain, top ``trg_clk`` chains     974                 R09
Flops in the ``cfg_clk`` chain              230                 R09
Boundary slack, views less flat, slow       up to +0.46 ns      R23
corner setup                                (top into a tile)
Boundary slack, views less flat, fast       up to +0.06 ns      R23
corner hold                                 (top into a tile)
Standard-cell power at full load (typical)  175.4 mW            R23
SRAM power at full load (typical)           19.0 mW             R23
==========================================  ==================  ===========

The checksums of the views below were written by ``make tile-views`` and
``make top-views`` on the databases of runs R22 (tile, from the antenna
repair after its seventh repair round) and R23 (top, from the antenna
repair after its fifth). ``runs/r22_tile_views.sha256`` and
``runs/r23_top_views.sha256`` hold them in full, and
``make views VIEWS_RECORD=FILE`` compares a new set.

=======================================  ==================
View                                     SHA-256, first 16
=======================================  ==================
``htf_tile/6_final.gds``                 35787e0893497ce8
``htf_tile/6_final.v``                   40dbd77d1f7e7a76
``htf_tile/6_final_fast.spef``           0f51c50a8b3875ff
``htf_tile/6_final_slow.spef``           4815c8f3d173564f
``htf_tile/htf_tile.func.sdc``           38f843aa312836a1
``htf_tile/htf_tile.lef``                0477c50fdd091391
``htf_tile/htf_tile.shift.sdc``          0afb56c4ab4928f4
``htf_tile/htf_tile_fast.lib``           5dc4e0872aaf9363
``htf_tile/htf_tile_slow.lib``           80dbd8792e40c418
``htf_tile/htf_tile_typ.lib``            ec742b00bd59eb58
``nerite_htf/6_final.gds``               97285ae62a5e9f1b
``nerite_htf/6_final.v``                 4795d133017baffd
``nerite_htf/6_final_fast.spef``         64a96d25005800dd
``nerite_htf/6_final_slow.spef``         7b201d3b3c65b8da
``nerite_htf/nerite_htf.func.sdc``       6a082782a2430d6f
``nerite_htf/nerite_htf.func_mode.sdc``  121761096b737d96
``nerite_htf/nerite_htf.lef``            83179c1081711704
``nerite_htf/nerite_htf.shift.sdc``      0fdcad589afbdc73
``nerite_htf/nerite_htf_fast.lib``       cd9b309ef8409ba1
``nerite_htf/nerite_htf_slow.lib``       ef6b26fbda99c08c
``nerite_htf/nerite_htf_typ.lib``        8cc4ca84fd31cb9b
=======================================  ==================
