# nerite_htf global placement hook

# Move the feeder, the tile controls and the sorter stages into their regions
# Each group's cells keep their order in x and in y, and their ranks are
# spread evenly over the region, 2 um inside its edges
# (placement_regions.tcl). Mapped by position instead, the cells kept the
# clusters that global placement had formed along the region's edges, up to
# 106% dense in 100 um bins (run R13).
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set property [odb::dbStringProperty_find $block placement_regions]
if {$property eq "NULL"} {
  error "global_place: no placement regions recorded"
}
foreach region [$property getValue] {
  lassign $region name prefix kind xmin ymin xmax ymax
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    lassign [$inst getLocation] x y
    lappend cells [list $inst $x $y]
  }
  set count [llength $cells]
  if {!$count} {
    error "global_place: no cells under $prefix"
  }
  set last [expr {max(1, $count - 1)}]
  set to_x [expr {($xmin + 2.0) * $dbu}]
  set to_y [expr {($ymin + 2.0) * $dbu}]
  set width [expr {($xmax - $xmin - 8.0) * $dbu}]
  set height [expr {($ymax - $ymin - 8.0) * $dbu}]
  set new_x [dict create]
  set rank 0
  foreach cell [lsort -integer -index 1 $cells] {
    dict set new_x [lindex $cell 0] [expr {round($to_x + $width * $rank / double($last))}]
    incr rank
  }
  set rank 0
  foreach cell [lsort -integer -index 2 $cells] {
    set inst [lindex $cell 0]
    $inst setLocation [dict get $new_x $inst] [expr {round($to_y + $height * $rank / double($last))}]
    incr rank
  }
  puts [format "global_place: %d cells of %s spread over x %.0f to %.0f, y %.0f to %.0f um" \
    $count $name $xmin $xmax $ymin $ymax]
}

# Put the registers behind the west edge's input ports at their pins
# The feeder's input registers drive the tiles' windows in phi order, and
# spread by rank over the strip they crossed each other's wires along it.
set core_xmin [[$block getCoreArea] xMin]
set aligned 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match seg_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nets [list [$bterm getNet]]
  set depth 0
  while {[llength $nets] && $depth < 4} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isFixed]} continue
        $inst setLocation [expr {$core_xmin + round(4.0 * $dbu)}] $pin_y
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          incr aligned
        }
      }
    }
    set nets $next
    incr depth
  }
}
puts "global_place: $aligned cells behind the seg_* ports placed at their pins"

# Cells at the SRAMs' pins, then the wraparound halo links buffered along
# the channels and the east strip, then the tiles' long outputs, all before
# the scan chains are stitched by location
source $::env(FLOW_DIR)/nerite_htf/sram_pins.tcl
sram_pins_place
source $::env(FLOW_DIR)/nerite_htf/halo_wrap.tcl
halo_wrap_buffer

# Buffers at the tiles' long outputs, after the wraparound links have theirs
source $::env(FLOW_DIR)/nerite_htf/tile_outputs.tcl
tile_outputs_buffer

source $::env(FLOW_DIR)/common/global_place.tcl
