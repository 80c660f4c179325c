# nerite_htf macro halos

# Keep standard cells off the edges of the tiles and the SRAMs
# The halos are added after the macro placer, which counts hard blockages
# against the core and then reports that the cells do not fit (MPL-0065).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [expr {[$master getName] eq "htf_tile" ? 2.0 : 5.0}]
  set margin [expr {round($halo * $dbu)}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Keep logic out of the channels between the tiles
# The placer filled the 38 um channels between vertically adjacent tiles
# with cells of the ring, feeder and readout and their repair buffers (R13,
# after the tree: 193, 129 and 33 cells from south to north). Their nets
# then had no way out of the channel but over a tile, where Metal4 is
# blocked: the global route overflowed there, and the detailed route left
# Metal5 shorts across the tile's first VSS strap
# (75 after the route, 20 after the route repair). A blockage over each
# channel leaves it to the routes. It is soft, so that the global placer
# keeps the logic out while the repair's buffers on the long wires that
# cross a channel may still stand there: with a hard blockage the detailed
# placer found no site within reach for three of them (DPL-0036).
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_tile"} { lappend tile_boxes [$inst getBBox] }
}
set channels 0
foreach lower $tile_boxes {
  foreach upper $tile_boxes {
    if {[$upper yMin] <= [$lower yMax]} continue
    if {[$upper xMin] >= [$lower xMax] || [$upper xMax] <= [$lower xMin]} continue
    set between 0
    foreach other $tile_boxes {
      if {[$other yMin] >= [$lower yMax] && [$other yMax] <= [$upper yMin]} { set between 1 }
    }
    if {$between} continue
    set blockage [odb::dbBlockage_create $block [expr {max([$lower xMin], [$upper xMin])}] [$lower yMax] \
      [expr {min([$lower xMax], [$upper xMax])}] [$upper yMin]]
    $blockage setSoft
    incr channels
    # With CHANNEL_EDGE_ROWS set, that many rows along each tile's edge are
    # blocked outright, so that no cell's pin lies in the global router's
    # cells that straddle a tile's edge, where Metal4 is blocked and Metal2
    # is taken by the rows: those cells had no vertical capacity, and 26 of
    # the 28 overflow of run R15 lay in them at the edges of tiles 2 and 3.
    # Run R16 tried 2 rows beside its wire estimate at Metal4's values: no
    # overflow with or without them, and setup at the global route -1.010 ns
    # with them against -0.649 ns without, so the flow leaves them out
    set edge_rows [expr {[info exists ::env(CHANNEL_EDGE_ROWS)] ? $::env(CHANNEL_EDGE_ROWS) : 0}]
    if {$edge_rows > 0} {
      set depth [expr {round($edge_rows * 3.78 * $dbu)}]
      set x0 [expr {max([$lower xMin], [$upper xMin])}]
      set x1 [expr {min([$lower xMax], [$upper xMax])}]
      odb::dbBlockage_create $block $x0 [$lower yMax] $x1 [expr {[$lower yMax] + $depth}]
      odb::dbBlockage_create $block $x0 [expr {[$upper yMin] - $depth}] $x1 [$upper yMin]
    }
  }
}
puts "macro_halo: placement blocked in $channels channels between tiles"

# Block Metal4 over each tile
# The tile's view for the top has no Metal4 obstruction (tile_route_lef.tcl),
# so that the global router leaves Metal5 open between the tile's straps.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "htf_tile"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr tiles
}
puts "macro_halo: Metal4 blocked over $tiles tiles"

# Keep logic out of the SRAM column
# No vertical layer crosses an SRAM. Logic that the placer put between the
# SRAMs, below the column or above it joined the SRAMs' pins and other
# logic across the macros, and the global route overflowed over them (run
# R08). A soft blockage over the whole column, from the core's south edge
# up to the notch, keeps the placer's logic west of it, where the routes
# run north and south. The capture registers are then put back at their
# SRAMs' pins after global placement (sram_pins.tcl), since the detailed
# placer does not honour soft blockages.
set core [$block getCoreArea]
set column_xmin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {$column_xmin eq "" || [$box xMin] < $column_xmin} {
    set column_xmin [$box xMin]
  }
}
if {$column_xmin eq ""} {
  error "macro_halo: no SRAM found"
}
source $::env(FLOW_DIR)/common/outline.tcl
lassign [die_outline] die_xmin die_ymin die_xmax die_ymax notch_x notch_y
set column_xmin [expr {$column_xmin - round(5.0 * $dbu)}]
set column [odb::dbBlockage_create $block $column_xmin [$core yMin] [$core xMax] \
  [expr {round($notch_y * $dbu)}]]
$column setSoft
puts "macro_halo: soft blockage over the SRAM column, up to the notch at $notch_y um"

# Plan the feeder's and the sorter stages' regions
source $::env(FLOW_DIR)/nerite_htf/placement_regions.tcl
