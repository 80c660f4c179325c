# htf_tile edits ahead of the fourth timing repair round: the edits of
# every round, then the weak drivers of the paths that still miss
source $::env(FLOW_DIR)/htf_tile/eco/timing_eco_pre.tcl
source $::env(FLOW_DIR)/common/eco/path_buffer.tcl

# Buffer each driver over its capacitance limit
# R19's rounds left a flop driving 309 fF against its 300 fF limit, since
# none of them resized it or buffered its net. A buffer beside the driver
# takes over the net's loads.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
set cap_buffered 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "timing_eco: capacitance report names $name, which is not a pin"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_cap_buf -net_name eco_cap
  puts "timing_eco: $name over its capacitance limit, buffered"
  incr cap_buffered
}
puts "timing_eco: $cap_buffered drivers over their capacitance limit buffered"
