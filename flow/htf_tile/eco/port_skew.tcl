# htf_tile clock edit: registers late against the mean

# In the functional mode scan_en reaches every flop, so sign-off counts all
# 3,394 of them as port registers and holds each within 0.3 ns of their
# mean clock arrival. R21's sign-off found beat_threshold[2] 0.302 ns late,
# on one of the buffers that the tree stage splits off a leaf for its far
# sinks (post_cts.tcl). Each buffer that drives a flop later than
# PORT_SKEW_BOUND past the mean, at the slow corner on the round's
# extraction, takes its input one level higher up the tree, skipping the
# buffer above it, where no sink of it comes earlier than the bound below
# the mean. The round's repair then mends the paths that move.
set bound [expr {[env_var_exists_and_non_empty PORT_SKEW_BOUND] ? $::env(PORT_SKEW_BOUND) : 0.15}]

# Return the buffer that drives a net, or an empty string
proc port_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
    }
  }
  return ""
}

# Read every flop's clock arrival
set arrivals {}
set sum 0.0
foreach inst [$::eco_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} continue
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals [list $inst $arrival]
  set sum [expr {$sum + $arrival}]
}
if {![llength $arrivals]} {
  error "port_skew: no flop found"
}
set mean [expr {$sum / [llength $arrivals]}]

# Lift the drivers of the late flops
set late 0
set lifted 0
set done {}
foreach entry $arrivals {
  lassign $entry inst arrival
  if {$arrival <= $mean + $bound} continue
  incr late
  set net [[$inst findITerm CLK] getNet]
  set driver [port_skew_driver $net]
  if {$driver eq "" || [$driver getName] in $done} continue
  lappend done [$driver getName]
  set input_net [[$driver findITerm A] getNet]
  set upper [port_skew_driver $input_net]
  if {$upper eq ""} {
    puts "port_skew: [$driver getName] has no buffer above it, left"
    continue
  }
  set shift [expr {[get_property [get_pins [$driver getName]/A] arrival_max_rise] \
    - [get_property [get_pins [$upper getName]/A] arrival_max_rise]}]
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set earliest [expr {min($earliest, [get_property $sink arrival_max_rise])}]
  }
  if {$earliest - $shift < $mean - $bound} {
    puts [format "port_skew: %s left, its earliest sink would come %.3f ns before the mean" \
      [$driver getName] [expr {$mean - $earliest + $shift}]]
    continue
  }
  set target [[$upper findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $target
  incr lifted
  puts [format "port_skew: %s (%s) lifted from %s to %s, about %.3f ns earlier, latest sink %.3f ns" \
    [$driver getName] [[$driver getMaster] getName] [$input_net getName] [$target getName] $shift $arrival]
}
puts [format "port_skew: mean %.3f ns over %d flops, %d flops late by more than %.2f ns, %d drivers lifted" \
  $mean [llength $arrivals] $late $bound $lifted]
