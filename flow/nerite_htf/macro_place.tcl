# nerite_htf macro placement

source $::env(FLOW_DIR)/common/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [die_outline] xmin ymin xmax ymax notch_x notch_y
set core [$block getCoreArea]
set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]

# Snap a coordinate to the site grid in x or the row grid in y
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Return the instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Strip and channel sizes from the tile's and the SRAM's views
source $::env(FLOW_DIR)/nerite_htf/floorplan_plan.tcl
set tile_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */htf_tile*.lef]
set sram_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set sizes [plan::sizes [plan::lef_macro $tile_lef htf_tile] \
  [plan::lef_macro $sram_lef RM_IHPSG13_1P_512x64_c2_bm_bist]]
if {abs([dict get $sizes die_width] - $xmax) > 0.01 || abs([dict get $sizes notch_x] - $notch_x) > 0.01} {
  error "macro_place: die $xmax um with notch at $notch_x um, the tile's view gives [dict get $sizes die_width] and [dict get $sizes notch_x]"
}

# Tiles in one column in phi order, tile 0 north
# The feeder strip lies west of the column and the east strip, with the
# sorter's stages, between the column and the notch. The north strip above
# tile 0 carries the wraparound links to its north-edge halo pins.
set tile [[ord::get_db] findMaster htf_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set channel [dict get $sizes channel]
set tile_x [snap [expr {$core_xmin + [dict get $sizes feeder]}] 0.48 $core_xmin]
set top [snap [expr {$core_ymax - [dict get $sizes north]}] 3.78 $core_ymin]
foreach name [instances_of htf_tile] {
  regexp {u_tile(\d+)} $name -> index
  set tile_y [expr {$top - $tile_height - $index * ($tile_height + $channel)}]
  place_macro -macro_name $name -location [list $tile_x $tile_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro_place: $name at ($tile_x, $tile_y)"
}
set east_strip [expr {$notch_x - [dict get $sizes margin_x] - $tile_x - $tile_width}]
dict for {cut count} [dict get $sizes cuts] {
  puts "macro_place: east strip cut $cut, $count wires"
}
puts "macro_place: east strip $east_strip um, [expr {int(2 * $east_strip / 0.48)}] vertical tracks for [dict get $sizes wires] wires"
puts "macro_place: north strip [dict get $sizes north] um, [dict get $sizes wrap] wraparound links"
puts "macro_place: south strip [expr {$tile_y - $core_ymin}] um"

# SRAMs under the notch in three facing pairs, against the east edge
# place_macro moves each macro by up to a track to align its pins, so the
# macros start four sites short of the edge.
# The lower macro of each pair is mirrored (MX) and the upper one upright
# (R0), so both pin edges face the capture logic between them. The gaps
# (120 um inside a pair, 160 um between pairs) hold the rings' logic and
# its escape west, since no vertical layer crosses a macro (run R06). The
# segment ring takes the two lower pairs and the track ring the top pair,
# next to the readout register under the notch.
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set south_strip 60.0
set logic_gap 120.0
set pair_gap 160.0
set srams [concat [lsearch -all -inline [instances_of $sram_master] *seg_ring*] \
  [lsearch -all -inline [instances_of $sram_master] *trk_ring*]]
if {[llength $srams] != 6} {
  error "macro_place: expected 6 SRAMs, found [llength $srams]"
}
set sram_x [snap [expr {$core_xmax - $sram_width - 1.92}] 0.48 $core_xmin]
set pair_pitch [expr {2 * $sram_height + $logic_gap + $pair_gap}]
for {set index 0} {$index < 6} {incr index} {
  set pair [expr {$index / 2}]
  set lower [expr {$core_ymin + $south_strip + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    set orientation MX
    set sram_y [snap $lower 3.78 $core_ymin]
  } else {
    set orientation R0
    set sram_y [snap [expr {$lower + $sram_height + $logic_gap}] 3.78 $core_ymin]
  }
  set name [lindex $srams $index]
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro_place: $name at ($sram_x, $sram_y) $orientation"
}
set sram_top [expr {$sram_y + $sram_height}]
if {$sram_top > $notch_y} {
  error "macro_place: SRAM stack reaches $sram_top um, above the notch at $notch_y um"
}
puts "macro_place: [expr {$notch_y - $sram_top}] um between the SRAM stack and the notch"
