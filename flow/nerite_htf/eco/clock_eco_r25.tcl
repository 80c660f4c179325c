# nerite_htf: clock and drive edits of the fourth round (run R25)
#
# Sourced by the fourth timing repair round (ECO_EDIT_TCL) once its
# incremental global route has started, with the routed database extracted
# and the mode's SDC read again. The limits are found by the timer here,
# so the drivers that they name are this layout's. The two sorter gates
# are named by the RTL. The figures that call for the edits come from
# round 3's own extraction (5_8_timing_eco3, slow corner), read in OpenSTA:
#
# - Port registers from 4.683 to 5.594 ns about a mean of 5.146 ns: the
#   sorter's trk_first and trk_valid 0.46 ns early and its trk_data about
#   0.40 ns early, the readout's ro_data up to 0.45 ns late.
# - Fanout over 8 at eight clock drivers (16 at merge_01's beat-0 gate
#   buffer, 9 to 11 at the ring taps and three trunk buffers) and at two
#   fanout buffers of the repair.
# - Slew 0.70 ns against 0.60 at the A_CLK pins of both SRAMs of
#   u_seg_ring's bank 1.

source $::env(FLOW_DIR)/nerite_htf/eco/clock_edit.tcl

# Sorter's port registers toward the mean
# sg13g2_buf_2 adds about 0.105 ns a cell at the slow corner.
clock_eco_delay u_sorter/u_trk_control_gate/u_cell 1 sg13g2_buf_2
clock_eco_delay u_sorter/u_trk_data_gate/u_cell 1 sg13g2_buf_2

# The tiles' scan_mode inputs
clock_eco_tile_chain u_tile0 scan_mode sg13g2_buf_8

# Return the pins that a limit report lists as violated
proc clock_eco_violators {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -violators -corner slow
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S*\s*\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# Drivers over the fanout limit, each copy beside its driver
set split 0
foreach name [clock_eco_violators -max_fanout] {
  if {![regexp {^(.*)/X$} $name -> inst]} {
    error "clock_eco: fanout over the limit at $name, which is no buffer output"
  }
  clock_eco_split $inst
  incr split
}
puts "clock_eco: $split drivers over the fanout limit split"

# SRAM pins over the slew limit
# A buffer driver takes the next size up. Any other driver gets an
# sg13g2_buf_16 right after it.
set larger_buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
foreach name [lsort -unique [clock_eco_violators -max_slew]] {
  if {![regexp {^(.*)/([^/]+)$} $name -> macro pin]} continue
  set inst [clock_eco_inst $macro]
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "clock_eco: $name has no driving cell" }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[dict exists $larger_buffer $master]} {
    set larger [dict get $larger_buffer $master]
    $cell swapMaster [clock_eco_master $larger]
    puts "clock_eco: $name over the slew limit, [$cell getName] now $larger"
  } else {
    clock_eco_drive [$cell getName] [[$driver getMTerm] getName] sg13g2_buf_16
  }
}

puts "clock_eco: $::clock_eco_count cells added"
