# nerite_htf edits ahead of the timing repair, before its incremental
# global route starts

# Keep the smallest buffer out of the repair
# The tree stage's repair strung sg13g2_buf_1 cells on long nets: 20 in
# series on a tile control's path (about 2.5 ns), and the reset tree's
# buffers drive 0.1 pF each at 1.3 ns (run R13).
set_dont_use sg13g2_buf_1

# Remove the repair's chains of small buffers
# repair_timing at the tree stage strung up to 20 sg13g2_buf_1 rebuffer
# cells in series on a tile control's path, about 2.5 ns of it, and then
# failed on it (run R13). Chains of three or more such cells are removed,
# so that this repair buffers the nets again.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend next [$iterm getInst] }
  }
  set input_net [[$inst findITerm A] getNet]
  set previous ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
  }
  set before [expr {$previous ne "" && [string match *rebuffer* [$previous getName]]
    && [[$previous getMaster] getName] eq "sg13g2_buf_1"}]
  set after [expr {[llength $next] == 1 && [string match *rebuffer* [[lindex $next 0] getName]]
    && [[[lindex $next 0] getMaster] getName] eq "sg13g2_buf_1"}]
  if {$before && $after} {
    lappend chained [$inst getName]
  }
}
puts "timing_eco: [llength $chained] rebuffer cells inside chains of three or more"
# The nets on either side of each removed cell lose their wires, and the
# one that remains is routed again.
set chain_nets {}
foreach name $chained {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend chain_nets [$net getName] }
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
set unwired 0
set ::eco_chain_nets {}
foreach name [lsort -unique $chain_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend ::eco_chain_nets $name
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unwired
}
puts "timing_eco: $unwired nets of the removed chains lose their wires"

