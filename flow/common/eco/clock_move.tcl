# Clock pins moved up the tree

set ::skew_buffer_delay 0.10
set ::skew_fanout 8
if {![info exists ::skew_count]} { set ::skew_count 0 }

# Return the net up the clock tree where a pin should hang to reach target
proc skew_walk {pin target} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set best $net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set input [get_pins [$inst getName]/A]
    if {[get_property $input arrival_max_rise] + $::skew_buffer_delay < $target} break
    set net [[$inst findITerm A] getNet]
    set best $net
  }
  return $best
}

# Hang each pin where it reaches its target arrival
# Pins that meet on one net share a new sg13g2_buf_8 beside them, eight at
# most, so that no upper net of the tree takes their load.
proc skew_hang {label prefix pin_targets} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach entry $pin_targets {
    lassign $entry pin target
    set db_pin [sta::sta_to_db_pin $pin]
    set net [skew_walk $pin $target]
    if {$net eq [$db_pin getNet]} {
      puts "$label: [get_full_name $pin] stays, no buffer within reach"
      continue
    }
    dict lappend groups [$net getName] $db_pin
  }
  set moved 0
  dict for {name db_pins} $groups {
    set net [$block findNet $name]
    for {set first 0} {$first < [llength $db_pins]} {incr first $::skew_fanout} {
      set members [lrange $db_pins $first [expr {$first + $::skew_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach db_pin $members {
        lassign [$db_pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $members]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}_$::skew_count]
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set output [odb::dbNet_create $block ${prefix}_${::skew_count}_net]
      $output setSigType CLOCK
      [$inst findITerm X] connect $output
      foreach db_pin $members {
        $db_pin disconnect
        $db_pin connect $output
        incr moved
      }
      incr ::skew_count
    }
  }
  global_connect
  return $moved
}

# Move a group of clock pins earlier by shift ns
proc skew_group {label pins shift} {
  set pin_targets {}
  foreach pin $pins {
    lappend pin_targets [list $pin [expr {[get_property $pin arrival_max_rise] - $shift}]]
  }
  set moved [skew_hang useful_skew skew_buffer $pin_targets]
  puts [format "useful_skew: %s, %d of %d clock pins moved up the tree, asked %.2f ns earlier" \
    $label $moved [llength $pins] $shift]
  return $moved
}
