# htf_tile clock edit: far sinks fed from higher up the tree

# R22's sign-off after the sixth round still found beat_threshold[2] and
# rst_retimed 0.306 ns after the mean of all flops. They sit beside the
# clock pin on the east edge, about 700 um from the leaf that feeds them, on
# a buffer that the tree stage split off for far sinks. Lifting that
# buffer's input a level gained nothing, since the long wire then loaded
# the upper driver and slowed its edge. Each far-sink buffer that drives a
# flop later than PORT_SKEW_FAR_BOUND past the mean therefore gets a new
# sg13g2_buf_16 of its own beside a driver higher up the tree, which drives
# the long wire alone. The level is chosen so that the flops land nearest
# the mean, for the present delay of the far part and for one 0.15 ns
# shorter, since the new buffer drives the wire with a sharper edge.
set far_bound [expr {[env_var_exists_and_non_empty PORT_SKEW_FAR_BOUND] ? $::env(PORT_SKEW_FAR_BOUND) : 0.2}]
set new_buffer_delay 0.12

# Return the buffer that drives a net, or an empty string
proc far_driver {net} {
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
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend arrivals [list $inst $arrival]
  set sum [expr {$sum + $arrival}]
}
if {![llength $arrivals]} {
  error "port_skew_far: no flop found"
}
set mean [expr {$sum / [llength $arrivals]}]

# Find the far-sink buffers behind the late flops
set far [dict create]
foreach entry $arrivals {
  lassign $entry inst arrival
  if {$arrival <= $mean + $far_bound} continue
  set driver [far_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || ![string match *clock_leaf_buffer* [$driver getName]]} {
    puts [format "port_skew_far: %s at %.3f ns is not behind a far-sink buffer, left" [$inst getName] $arrival]
    continue
  }
  set name [$driver getName]
  if {![dict exists $far $name] || [dict get $far $name] < $arrival} {
    dict set far $name $arrival
  }
}

# Feed each from the level that lands its flops nearest the mean
set fed 0
dict for {name latest} $far {
  set driver [$::eco_block findInst $name]
  set input_net [[$driver findITerm A] getNet]
  set feeder [far_driver $input_net]
  if {$feeder eq ""} {
    puts "port_skew_far: $name has no buffer above it, left"
    continue
  }
  set far_part [expr {$latest - [get_property [get_pins [$feeder getName]/X] arrival_max_rise]}]
  set best ""
  set best_error 1e9
  set upper $feeder
  while {1} {
    set upper_net [[$upper findITerm A] getNet]
    set upper [far_driver $upper_net]
    if {$upper eq ""} break
    set level [get_property [get_pins [$upper getName]/X] arrival_max_rise]
    set high [expr {$level + $new_buffer_delay + $far_part - $mean}]
    set low [expr {$high - 0.15}]
    set error [expr {max(abs($high), abs($low))}]
    if {$error < $best_error} {
      set best_error $error
      set best $upper
      set best_range [list $low $high]
    }
  }
  if {$best eq ""} {
    puts "port_skew_far: $name found no level above its feeder, left"
    continue
  }
  set source_net [[$best findITerm X] getNet]
  lassign [$best getLocation] x y
  set buffer [odb::dbInst_create $::eco_block [[ord::get_db] findMaster sg13g2_buf_16] port_skew_far_$fed]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  set wire_net [odb::dbNet_create $::eco_block port_skew_far_${fed}_net]
  $wire_net setSigType CLOCK
  [$buffer findITerm X] connect $wire_net
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $wire_net
  puts [format "port_skew_far: %s fed by a new buffer on %s (%s out at %.3f ns), latest sink %.3f ns, far part %.3f ns, expected %+.3f to %+.3f ns from the mean" \
    $name [$source_net getName] [$best getName] [get_property [get_pins [$best getName]/X] arrival_max_rise] \
    $latest $far_part {*}$best_range]
  incr fed
}
global_connect
puts [format "port_skew_far: mean %.3f ns over %d flops, %d far-sink buffers fed from higher up" $mean [llength $arrivals] $fed]
