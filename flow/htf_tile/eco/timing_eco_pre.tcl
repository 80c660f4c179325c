# htf_tile edits ahead of the timing repair

# Keep the smallest buffer out of the repair
# repair_design strung chains of sg13g2_buf_1 on long routes, six of them
# 2.9 ns on one path from the cluster unit into selection (run R13).
set_dont_use sg13g2_buf_1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Buffer each input port that drives logic directly
# Databases from before the placement hook buffered the stitched ports have
# ten such ports, rst_n among them (run R09). A hold delay cell counts as a
# buffer, and a diode on the port's net does not, so the port's whole net
# moves behind the new buffer.
proc eco_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "trg_clk"} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![eco_is_buffer [$iterm getInst]]} { set direct 1 }
  }
  if {!$direct} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_buf -net_name eco_port
  incr buffered
}
puts "timing_eco: $buffered input ports buffered"

# Buffer the far ends of clock leaves over the slew limit
# Sign-off holds clock pins to 150 ps at the typical corner, and the slow
# corner here reads about 1.2 times the typical slew. Each leaf with
# register clock pins over 0.2 ns gets a buffer at the centre of those
# pins, which then drives them alone. Trees built with CTS_LEAF_SPAN have
# no such leaf.
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.20} continue
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {name pins} $leaves {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $pins]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $pins \
    -location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]] \
    -buffer_name eco_clock_buf -net_name eco_clock
  puts "timing_eco: clock leaf $name split, $n pins over 0.2 ns"
}

# Buffer each output port that a register drives directly
# The stitching hook leaves each chain's last flop driving its scan_out
# port, and sign-off wants a buffer at every port (run R12: 7 scan_out
# ports). A buffer beside the port then drives the port alone.
set out_buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![eco_is_buffer [$iterm getInst]]} { set driven 1 }
  }
  if {!$driven} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_out_buf -net_name eco_out
  incr out_buffered
}
puts "timing_eco: $out_buffered output ports buffered"
if {$out_buffered == 0} {
  puts "timing_eco: no output port needed a buffer"
}
