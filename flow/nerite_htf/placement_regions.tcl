# Feeder and sorter stage regions

# Sourced after macro placement. global_place.tcl moves the cells in.

source $::env(FLOW_DIR)/nerite_htf/sorter_stages.tcl
source $::env(FLOW_DIR)/common/outline.tcl

# Cell area over region area
# Leaves room for the repair buffers and the merge networks' wires.
set ::region_utilization 0.28

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [die_outline] die_xmin die_ymin die_xmax die_ymax notch_x notch_y
set core [$block getCoreArea]
set core_xmin [expr {[$core xMin] / $dbu}]
set core_xmax [expr {[$core xMax] / $dbu}]
set core_top [expr {$notch_y - [$core yMin] / $dbu}]

# Find the tile column and the top of the SRAM stack
set tile_xmin 1e9
set tile_xmax 0
set tile_ymin 1e9
set tile_ymax 0
set sram_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] {
    htf_tile {
      set tile_xmin [expr {min($tile_xmin, [$box xMin] / $dbu)}]
      set tile_xmax [expr {max($tile_xmax, [$box xMax] / $dbu)}]
      set tile_ymin [expr {min($tile_ymin, [$box yMin] / $dbu)}]
      set tile_ymax [expr {max($tile_ymax, [$box yMax] / $dbu)}]
    }
    RM_IHPSG13_1P_512x64_c2_bm_bist {
      set sram_top [expr {max($sram_top, [$box yMax] / $dbu)}]
    }
  }
}
if {$tile_xmax == 0 || $sram_top == 0} {
  error "placement_regions: tiles or SRAMs not placed"
}

# Return the cells under an instance prefix and their area in um2
proc region_cells {prefix} {
  set cells {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
  if {![llength $cells]} {
    error "placement_regions: no cells under $prefix"
  }
  return [list $cells $area]
}

# Record a region for the move after global placement
# The global placer diverges on this netlist when it is given regions
# (GPL-0304 at its first iteration, with a target density of zero in every
# region), so the cells are moved into their regions after it
# (global_place.tcl). A region in the open area is a soft blockage during
# global placement, to keep other logic out of it.
proc region_create {name prefix cells xmin ymin xmax ymax area kind} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  if {$kind eq "block"} {
    set blockage [odb::dbBlockage_create $block [expr {round($xmin * $dbu)}] [expr {round($ymin * $dbu)}] \
      [expr {round($xmax * $dbu)}] [expr {round($ymax * $dbu)}]]
    $blockage setSoft
  }
  lappend ::placement_regions [list $name $prefix $kind $xmin $ymin $xmax $ymax]
  puts [format "placement_regions: %-22s %5d cells, x %.0f to %.0f, y %.0f to %.0f um, %.0f%% of its area" \
    $name [llength $cells] $xmin $xmax $ymin $ymax [expr {100.0 * $area / (($xmax - $xmin) * ($ymax - $ymin))}]]
}

# Feeder and tile controls in the west strip
# The feeder's input registers drive the tiles' west pins, and each tile
# control's enable logic reads the feeder's input register and drives its
# root gate's enable. Timing-driven placement pulled both to the segment
# ring and the root gates in the east strip (run R12), from where every
# window bit crossed the tile column. Each tile control goes beside its
# own tile, and its root gate to the tile's clock pin (clock_trunk.tcl).
set ::placement_regions {}
set strip_xmax [expr {$tile_xmin - 2.0}]
lassign [region_cells u_feeder/] cells area
region_create u_feeder u_feeder/ $cells $core_xmin $tile_ymin $strip_xmax $tile_ymax $area strip
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "htf_tile"} continue
  set index [string range [$inst getName] [string length u_tile] end]
  set box [$inst getBBox]
  lassign [region_cells u_tile_control$index/] cells area
  region_create u_tile_control$index u_tile_control$index/ $cells $core_xmin [expr {[$box yMin] / $dbu}] \
    $strip_xmax [expr {[$box yMax] / $dbu}] $area strip
}

# Sorter stages in the open area under the notch
# Above the notch the east strip carries tile 0's candidates, the
# wraparound links and the trk_* wires, and u_merge_01 there overflowed the
# global route (run R12). Each stage goes as near its anchor as the area
# between the strip's west edge and the core's east edge allows, from the
# notch down to the SRAM stack: u_merge_01 just under the notch, below tile
# 1's candidate pins, the final merge under it, and u_merge_23 at tile 2's
# candidate pins.
set open_xmin [expr {$tile_xmax + 5.0}]
set open_ymin [expr {$sram_top + 10.0}]
set stage_width [expr {min(800.0, $core_xmax - $open_xmin)}]
set ceiling [expr {$core_top - 2.0}]
foreach {stage anchor} $::sorter_stages {
  if {$anchor eq "inputs"} continue
  set tile [$block findInst $anchor]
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
    error "placement_regions: no candidate pins on $anchor"
  }
  dict set anchors $stage [expr {$sum / $count}]
}
set inputs [expr {[tcl::mathop::+ {*}[dict values $anchors]] / [dict size $anchors]}]
foreach {stage anchor} $::sorter_stages {
  lassign [region_cells "$stage/"] cells area
  set height [expr {$area / $::region_utilization / $stage_width}]
  set centre [expr {$anchor eq "inputs" ? $inputs : [dict get $anchors $stage]}]
  set top [expr {min($ceiling, $centre + $height / 2.0)}]
  set bottom [expr {$top - $height}]
  if {$bottom < $open_ymin} {
    set bottom $open_ymin
    set top [expr {$bottom + $height}]
  }
  lappend placed [list $stage $cells $area $bottom $top]
}

# Stack the stages from the notch down without overlap
set placed [lsort -real -decreasing -index 4 $placed]
set limit $ceiling
foreach entry $placed {
  lassign $entry stage cells area bottom top
  if {$top > $limit} {
    set bottom [expr {$bottom - ($top - $limit)}]
    set top $limit
  }
  if {$bottom < $open_ymin - 0.01} {
    error "placement_regions: no room for $stage under the notch"
  }
  region_create [string map {/ _} $stage] "$stage/" $cells $open_xmin $bottom [expr {$open_xmin + $stage_width}] $top $area block
  set limit $bottom
}
odb::dbStringProperty_create $block placement_regions $::placement_regions
