# Global placement hook

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Buffer the inputs that the stitched chains left bare
# The flow buffers the ports before placement, and the chains are stitched
# afterwards, so each scan_in port drove its first flop across the block,
# as did rst_n (run R11). A buffer goes beside each such port, just inside
# the core.
# Estimate again first, since insert_buffer refuses parasitics that predate
# the stitching (EST-0104).
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {5 * $dbu}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "global_place: $buffered input ports buffered after stitching"

# Connect the supplies of buffers that timing-driven placement added
global_connect

source $::env(FLOW_DIR)/common/place_timing.tcl
report_place_timing global
