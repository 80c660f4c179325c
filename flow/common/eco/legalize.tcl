# Legalization after a repair

# In a full region the legalizer took resized cells up to 98 um from their
# places, and their nets reached 200 fF after the reroute (run R18). A
# resized or new cell therefore keeps its place where every cell that it
# overlaps has a given setup slack to spare, and those cells move instead.
# A resized cell that still moves further than a given distance takes its
# old master and place back.

# Record each cell's master, place and orientation
proc legalize_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc legalize_cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Place the unlocked cells among the locked rest
set ::legalize_placer detailed_placement
proc legalize_place {unlocked} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $unlocked $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  $::legalize_placer
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the cells that are new or resized since the snapshot
proc legalize_changes {before yield_slack max_move label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized [dict create]
  set unlocked [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set unlocked $inst 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set resized $inst 1
      dict set unlocked $inst 1
    }
  }

  # Put each new cell on the site grid of the row that it lies in
  set fresh [dict create]
  if {$yield_slack ne ""} {
    dict for {inst one} $unlocked {
      if {[dict exists $resized $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {$centre < [$bounds yMin] || $centre >= [$bounds yMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {[$bounds xMin] + round(double([$box xMin] - [$bounds xMin]) / $site) * $site}]
        set x [expr {max([$bounds xMin], min($x, [$bounds xMax] - ([$box xMax] - [$box xMin])))}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$bounds yMin]
        dict set fresh $inst 1
        break
      }
    }
  }

  # Hold resized and new cells in place where their neighbours can yield
  set held 0
  set yielding 0
  if {$yield_slack ne ""} {
    set candidates [dict merge $resized $fresh]
    set rows [dict create]
    dict for {inst one} $candidates {
      dict set rows [[$inst getBBox] yMin] {}
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![dict exists $rows [$box yMin]]} continue
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set core [$block getCoreArea]
    set taken [dict create]
    dict for {inst one} $candidates {
      set box [$inst getBBox]
      if {[$box xMax] > [$core xMax] || [dict exists $taken $inst]} continue
      set others {}
      set free 1
      foreach entry [dict get $rows [$box yMin]] {
        lassign $entry left right other
        if {$other eq $inst || $right <= [$box xMin] || $left >= [$box xMax]} continue
        if {[dict exists $taken $other] || [dict exists $candidates $other] \
          || [$other getPlacementStatus] ne "PLACED"} {
          set free 0
          break
        }
        if {![dict exists $unlocked $other] && [legalize_cell_slack $other] < $yield_slack} {
          set free 0
          break
        }
        lappend others $other
      }
      if {!$free} continue
      dict set taken $inst 1
      dict unset unlocked $inst
      $inst setPlacementStatus LOCKED
      incr held
      foreach other $others {
        dict set taken $other 1
        dict set unlocked $other 1
        incr yielding
      }
    }
  }
  legalize_place $unlocked
  dict for {inst one} [dict merge $resized $fresh] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  puts "$label: [dict size $resized] cells resized and [dict size $fresh] added,\
    $held held in place, $yielding neighbours moved aside"

  # Undo the resizes that moved far
  if {$max_move > 0} {
    set reverted [dict create]
    dict for {inst one} $resized {
      lassign [dict get $before [$inst getName]] master x y orient
      lassign [$inst getLocation] x_now y_now
      if {abs($x_now - $x) + abs($y_now - $y) <= $max_move * $dbu} continue
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
      $inst setOrient $orient
      $inst setLocation $x $y
      dict set reverted $inst 1
    }
    if {[dict size $reverted]} {
      legalize_place $reverted
    }
    set moved 0
    dict for {inst one} $reverted {
      lassign [dict get $before [$inst getName]] master x y
      lassign [$inst getLocation] x_now y_now
      if {$x_now != $x || $y_now != $y} { incr moved }
    }
    puts "$label: [dict size $reverted] resizes moved over $max_move um and were undone,\
      $moved of them off their old place"
  }
}
