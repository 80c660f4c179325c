# Repeaters on the long wires of the paths that miss setup
#
# Sourced by a timing repair round (ECO_PRE_TCL), on the routed database
# with its extracted parasitics loaded. The repair cannot buffer a routed
# net (EST-0027, RSZ-0075), so a long wire keeps its delay however strong
# its driver: on the top's path from the feeder's input_layer[1] into
# tile 0, four sg13g2_buf_16 each drive 0.43 to 0.61 pF of wire, and the
# wires take 0.43 to 0.76 ns each (the fourth repair round of run R17, on
# its own extraction). Each wire of a missing path whose delay, from the
# driver's output to the path's next pin, is over ECO_REPEAT_DELAY ns gets
# a buffer halfway between the two, which drives that pin alone; the
# driver keeps its other loads. The round's detailed placement moves the
# buffer to the nearest free site, and its router routes both halves.
#
# ECO_PATH_SLACK (ns) counts a path as missing below this slack.
# ECO_REPEAT_DELAY (ns), 0.35 unless set; ECO_REPEAT_CELL, sg13g2_buf_16
# unless set. ECO_PATH_DRY=1 only lists what would change.

set repeat_slack [expr {[env_var_exists_and_non_empty ECO_PATH_SLACK] ? $::env(ECO_PATH_SLACK) : 0.0}]
set repeat_delay [expr {[env_var_exists_and_non_empty ECO_REPEAT_DELAY] ? $::env(ECO_REPEAT_DELAY) : 0.35}]
set repeat_cell [expr {[env_var_exists_and_non_empty ECO_REPEAT_CELL] ? $::env(ECO_REPEAT_CELL) : "sg13g2_buf_16"}]
set repeat_dry [expr {[env_var_exists_and_non_empty ECO_PATH_DRY] && $::env(ECO_PATH_DRY)}]

set repeat_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $repeat_slack]
puts "path_repeater: [llength $repeat_ends] endpoints below $repeat_slack ns"

# The centre of a pin, in database units
proc path_repeater_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return {} }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repeat_seen [dict create]
set repeat_edits {}
foreach end $repeat_ends {
  set previous_pin {}
  set previous_arrival {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne {} && [get_property $pin direction] eq "input"
        && [get_property $previous_pin direction] eq "output"
        && ![get_property $previous_pin is_port] && ![get_property $pin is_port]} {
      set wire [expr {$arrival - $previous_arrival}]
      set name [get_full_name $pin]
      if {$wire > $repeat_delay && ![dict exists $repeat_seen $name]} {
        dict set repeat_seen $name 1
        lappend repeat_edits [list $previous_pin $pin $wire]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
}

set repeat_block [ord::get_db_block]
set repeat_dbu [$repeat_block getDbUnitsPerMicron]

# A point over a macro moves to the nearest point 5 um outside its edge
set repeat_macros {}
foreach inst [$repeat_block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend repeat_macros [$inst getBBox] }
}
proc path_repeater_outside {x y macros dbu} {
  set gap [expr {5 * $dbu}]
  foreach box $macros {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [list [expr {$x - [$box xMin] + $gap}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x + $gap}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin] + $gap}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y + $gap}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}
set repeated 0
foreach edit $repeat_edits {
  lassign $edit driver load wire
  set from [path_repeater_xy $driver]
  set to [path_repeater_xy $load]
  if {$from eq {} || $to eq {}} {
    puts "path_repeater: no position for [get_full_name $driver] or [get_full_name $load], left alone"
    continue
  }
  lassign [path_repeater_outside [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] \
    [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}] $repeat_macros $repeat_dbu] x y
  set x [expr {$x / $repeat_dbu}]
  set y [expr {$y / $repeat_dbu}]
  puts [format "path_repeater: %s to %s, wire %.3f ns, %s at (%.1f, %.1f) um" \
    [get_full_name $driver] [get_full_name $load] $wire $repeat_cell $x $y]
  if {$repeat_dry} continue
  insert_buffer -buffer_cell $repeat_cell -load_pins [list $load] -location [list $x $y] \
    -buffer_name eco_path_rep -net_name eco_path_rep
  incr repeated
}
puts "path_repeater: $repeated wires repeated"
