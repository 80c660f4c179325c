# Hold buffers that the paths missing setup no longer need
#
# Sourced by a timing repair round (ECO_EDIT_TCL), on the routed database
# with its extracted parasitics loaded. Earlier rounds' hold repair put
# delay cells (sg13g2_dlygate*) on paths whose clocks have moved since: on
# the top's path from ro_ready into the readout's ro_data registers two of
# them took 0.36 and 0.57 ns at the slow corner, where sign-off read setup
# -0.058 ns, and hold through them had 0.48 and 0.52 ns to spare at the
# fast corner (run R17). Each delay cell on a path below ECO_PATH_SLACK is
# made an ECO_HOLD_CELL_BUFFER in place; if hold through its output then falls below
# ECO_HOLD_CELL_MARGIN ns at any corner, the delay cell is put back. The
# repair's own hold step runs after this one.
#
# ECO_HOLD_CELL_SLACK (ns), else ECO_PATH_SLACK, else 0.0; ECO_HOLD_CELL_MARGIN
# (ns), 0.15 unless set; ECO_HOLD_CELL_BUFFER, sg13g2_buf_4 unless set.

if {[env_var_exists_and_non_empty ECO_HOLD_CELL_SLACK]} {
  set hold_cells_slack $::env(ECO_HOLD_CELL_SLACK)
} elseif {[env_var_exists_and_non_empty ECO_PATH_SLACK]} {
  set hold_cells_slack $::env(ECO_PATH_SLACK)
} else {
  set hold_cells_slack 0.0
}
set hold_cells_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_CELL_MARGIN] ? $::env(ECO_HOLD_CELL_MARGIN) : 0.15}]
set hold_cells_buffer [expr {[env_var_exists_and_non_empty ECO_HOLD_CELL_BUFFER] ? $::env(ECO_HOLD_CELL_BUFFER) : "sg13g2_buf_4"}]
set hold_cells_lib [lindex [get_lib_cells */$hold_cells_buffer] 0]
if {$hold_cells_lib eq ""} {
  error "hold_cells: no library cell $hold_cells_buffer"
}

set hold_cells_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_cells_slack]
puts "hold_cells: [llength $hold_cells_ends] endpoints below $hold_cells_slack ns"

# The delay cells on those paths, once each
set hold_cells_found [dict create]
foreach end $hold_cells_ends {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_dlygate* [get_property $cell ref_name]]} continue
    dict set hold_cells_found [get_full_name $cell] [get_full_name $pin]
  }
}

# Hold slack through an output pin, the worst over the corners
proc hold_cells_slack_at {pin_name} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  set worst 1e30
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

set hold_cells_swapped 0
dict for {name pin} $hold_cells_found {
  set cell [get_cells $name]
  set old [get_property $cell ref_name]
  set before [hold_cells_slack_at $pin]
  replace_cell $cell $hold_cells_lib
  set after [hold_cells_slack_at $pin]
  if {$after < $hold_cells_margin} {
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
    puts [format "hold_cells: %s (%s) kept, hold %.3f ns, %.3f ns as %s" $name $old $before $after $hold_cells_buffer]
  } else {
    incr hold_cells_swapped
    puts [format "hold_cells: %s (%s) made %s, hold %.3f to %.3f ns" $name $old $hold_cells_buffer $before $after]
  }
}
puts "hold_cells: $hold_cells_swapped of [dict size $hold_cells_found] delay cells made buffers"
