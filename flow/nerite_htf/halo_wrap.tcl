# Wraparound halo links between the first and the last tile

# Tile 0 lies north and tile 3 south in the column, so the halo links that
# close the phi ring join tile 0's north edge to tile 3's south edge. No
# vertical layer crosses a tile, so these wires run through the channel
# above tile 0, down the east strip and through the channel below tile 3.
# Left alone, the resizer buffers them on the straight line through the
# tiles and the detailed placer puts the buffers in the channels between
# tiles, from where no route leaves north or south (run R08). The links are
# held untouched until global placement (halo_wrap_hold) and then buffered
# along their path, with buffers placed by hand (halo_wrap_buffer).

set ::halo_wrap_master sg13g2_buf_4
# Longest wire between two buffers of a chain, in um
set ::halo_wrap_step 700.0

# Nets that join tile 0 and tile 3 directly
proc halo_wrap_nets {} {
  set block [ord::get_db_block]
  set first [$block findInst u_tile0]
  set last [$block findInst u_tile3]
  if {$first eq "NULL" || $last eq "NULL"} {
    error "halo_wrap: tiles u_tile0 and u_tile3 not found"
  }
  set nets {}
  foreach iterm [$first getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![string match halo_* [[$iterm getMTerm] getName]]} continue
    set insts {}
    foreach other [$net getITerms] {
      lappend insts [[$other getInst] getName]
    }
    if {[lsort $insts] eq [lsort [list u_tile0 u_tile3]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Keep the placer's timing repair and the resizer off the links
proc halo_wrap_hold {} {
  set nets [halo_wrap_nets]
  if {[llength $nets] == 0} {
    error "halo_wrap: no wraparound halo nets found"
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "halo_wrap: holding [llength $nets] wraparound halo nets"
}

# Points along the path from (x0, y0) to (x1, y1), at most step apart,
# both ends left out
proc halo_wrap_points {x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  return $points
}

# Buffer each link along the channels and the east strip
proc halo_wrap_buffer {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::halo_wrap_master]
  set first [$block findInst u_tile0]
  set last [$block findInst u_tile3]
  set first_box [$first getBBox]
  set last_box [$last getBBox]
  # Channel centres above tile 0 and below tile 3, and the strip's x
  set core [$block getCoreArea]
  set north_y [expr {([$first_box yMax] + [$core yMax]) / 2.0 / $dbu}]
  set south_y [expr {([$last_box yMin] + [$core yMin]) / 2.0 / $dbu}]
  set strip_x [expr {[$first_box xMax] / $dbu + 20.0}]

  set nets [halo_wrap_nets]
  source $::env(FLOW_DIR)/common/outline.tcl
  set notch_x [lindex [die_outline] 4]
  set strip_east [expr {$notch_x - ([[$block getDieArea] xMax] - [$core xMax]) / $dbu - 20.0}]
  set lane_pitch [expr {min(4.8, ($strip_east - $strip_x) / [llength $nets])}]
  set count 0
  set lane 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
    $net setDoNotTouch 0
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} {
      error "halo_wrap: [$net getName] has no driver or no load"
    }
    # Give each link a lane of its own across the strip
    set x_lane [expr {$strip_x + $lane * $lane_pitch}]
    incr lane
    set corners {}
    foreach iterm [list $driver $load] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "halo_wrap: no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set x [expr {$x / $dbu}]
      set y_channel [expr {[$iterm getInst] eq $first ? $north_y : $south_y}]
      lappend corners [list $x $y_channel]
    }
    lassign [lindex $corners 0] dx dy
    lassign [lindex $corners 1] lx ly
    # Path: along the driver's channel to the strip, down or up the strip,
    # along the load's channel to the load
    set points [list [list $dx $dy]]
    lappend points {*}[halo_wrap_points $dx $dy $x_lane $dy $::halo_wrap_step]
    lappend points [list $x_lane $dy]
    lappend points {*}[halo_wrap_points $x_lane $dy $x_lane $ly $::halo_wrap_step]
    lappend points [list $x_lane $ly]
    lappend points {*}[halo_wrap_points $x_lane $ly $lx $ly $::halo_wrap_step]
    lappend points [list $lx $ly]
    # The first point lies above the driver's pin and the last above the
    # load's, so that the tile edge's first wire is short
    set current $net
    $load disconnect
    set index 0
    foreach point $points {
      lassign $point x y
      set name "halo_wrap_[string map {[ _ ] _ / _} [$net getName]]_$index"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $current
      set next [odb::dbNet_create $block "${name}_net"]
      $next setSigType SIGNAL
      [$inst findITerm X] connect $next
      set current $next
      incr index
      incr count
    }
    $load connect $current
  }
  global_connect
  puts "halo_wrap: [llength $nets] links, $count buffers"
}
