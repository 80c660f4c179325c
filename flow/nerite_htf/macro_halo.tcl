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
