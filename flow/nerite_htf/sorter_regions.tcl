# Sorter stage regions

source $::env(FLOW_DIR)/nerite_htf/sorter_stages.tcl

# Cell area over region area
# Global placement pads every cell and adds repair buffers, and at 0.5 it
# found no free area left in the region and stopped in repair (RSZ-2008).
set ::sorter_utilization 0.35

source $::env(FLOW_DIR)/common/outline.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [die_outline] die_xmin die_ymin die_xmax die_ymax notch_x notch_y
set core [$block getCoreArea]

# Find the east strip between the tile column and the notch
set strip_xmin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_tile"} {
    set strip_xmin [expr {[[$inst getBBox] xMax] / $dbu + 5.0}]
  }
}
if {$strip_xmin eq ""} {
  error "sorter_regions: no tile placed"
}
set strip_xmax [expr {$notch_x - ($die_xmax - [$core xMax] / $dbu) - 2.0}]
set strip_width [expr {$strip_xmax - $strip_xmin}]

# Collect each stage's cells and the y of its anchor
set stages {}
foreach {stage anchor} $::sorter_stages {
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$stage/" [$inst getName]] != 0} continue
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  if {![llength $cells]} {
    error "sorter_regions: no cells under $stage"
  }
  if {$anchor eq "notch"} {
    set anchor_y $notch_y
  } else {
    set tile [$block findInst $anchor]
    if {$tile eq "NULL"} {
      error "sorter_regions: no tile $anchor"
    }
    set sum 0.0
    set count 0
    foreach iterm [$tile getITerms] {
      if {![string match cand_data* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum [expr {$sum + $y / $dbu}]
        incr count
      }
    }
    if {!$count} {
      error "sorter_regions: no candidate pins on $anchor"
    }
    set anchor_y [expr {$sum / $count}]
  }
  set height [expr {$area / $::sorter_utilization / $strip_width}]
  lappend stages [list $stage $cells $area $anchor_y $height]
}

# Place each region at its anchor, or at the nearest free place along the strip
set taken {}
foreach entry $stages {
  lassign $entry stage cells area anchor_y height
  set low [expr {$anchor_y - $height / 2.0}]
  foreach span [lsort -real -index 0 $taken] {
    lassign $span span_low span_high
    if {$low < $span_high && $low + $height > $span_low} {
      set below [expr {$span_low - $height}]
      set above $span_high
      set low [expr {abs($below - $low) <= abs($above - $low) ? $below : $above}]
    }
  }
  foreach span $taken {
    lassign $span span_low span_high
    if {$low < $span_high - 0.01 && $low + $height > $span_low + 0.01} {
      error "sorter_regions: no room for $stage in the east strip"
    }
  }
  lappend taken [list $low [expr {$low + $height}]]

  # Create the region and its group
  set name [string map {/ _} $stage]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($strip_xmin * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($strip_xmax * $dbu)}] [expr {round(($low + $height) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "sorter_regions: %s, %d cells, %.0f um2, y %.1f to %.1f um (anchor %.1f)" \
    $stage [llength $cells] $area $low [expr {$low + $height}] $anchor_y]
}
