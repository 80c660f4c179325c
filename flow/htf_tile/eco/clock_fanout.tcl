# htf_tile: split the clock buffers over the fanout limit
#
# Sourced by the tile's clock round (ECO_EDIT_TCL) once its incremental
# global route has started. The tree stage left two leaf buffers of
# selection's rank gate driving 16 registers each, against the Liberty
# limit of 8 that sign-off applies to every pin (run R24). Every clock
# buffer that drives more sinks than CLOCK_MAX_FANOUT gets copies beside
# it (clock_eco_split in flow/nerite_htf/eco/clock_edit.tcl), each taking
# half of the sinks on the far side, until none drives more than the
# limit. A clock net over the limit whose driver is not a buffer stops
# the round.

source $::env(FLOW_DIR)/nerite_htf/eco/clock_edit.tcl

set limit $::env(CLOCK_MAX_FANOUT)

# The sinks of a net: the input pins other than the driver's
proc clock_fanout_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The clock nets over the limit, each with its driving instance
proc clock_fanout_over {limit} {
  set over {}
  foreach net [$::clock_eco_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks [clock_fanout_sinks $net]
    if {$sinks <= $limit} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      error "clock_fanout: clock net [$net getName] has $sinks sinks and no driving cell"
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      error "clock_fanout: clock net [$net getName] has $sinks sinks behind $master [$driver getName], which the round cannot split"
    }
    lappend over [list [$driver getName] $sinks]
  }
  return $over
}

set splits 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set over [clock_fanout_over $limit]
  if {![llength $over]} break
  foreach entry $over {
    lassign $entry name sinks
    puts "clock_fanout: $name drives $sinks clock sinks against $limit"
    clock_eco_split $name
    incr splits
  }
}
set left [clock_fanout_over $limit]
if {[llength $left]} {
  error "clock_fanout: [llength $left] clock drivers still over $limit after four passes"
}
puts "clock_fanout: $splits copies added, no clock buffer over $limit sinks"
