# nerite_htf: procedures of the clock and drive edits on the routed database
#
# Sourced by the edit files of a repair round (ECO_EDIT_TCL), which name
# the cells that they change. Every new cell is placed beside the cell
# whose net it takes, except a copy placed among its sinks, and the
# repair's detailed placement legalises it.

set ::clock_eco_block [ord::get_db_block]
set ::clock_eco_db [ord::get_db]
set ::clock_eco_count 0

proc clock_eco_master {name} {
  set master [$::clock_eco_db findMaster $name]
  if {$master eq "NULL"} { error "clock_eco: no master $name" }
  return $master
}

# The database keeps some names with escape marks before brackets and
# slashes that came from bus bits and hierarchy
proc clock_eco_inst {name} {
  set brackets [string map {[ \\[ ] \\]} $name]
  foreach spelling [list $name $brackets [string map {/ \\/} $brackets]] {
    set inst [$::clock_eco_block findInst $spelling]
    if {$inst ne "NULL"} { return $inst }
  }
  error "clock_eco: no instance $name"
}

proc clock_eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer at a point, placed for the legaliser
proc clock_eco_buffer {prefix master x y} {
  incr ::clock_eco_count
  set name ${prefix}_$::clock_eco_count
  set inst [odb::dbInst_create $::clock_eco_block [clock_eco_master $master] $name]
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_eco_net {prefix type} {
  set name ${prefix}_net_$::clock_eco_count
  set net [odb::dbNet_create $::clock_eco_block $name]
  $net setSigType $type
  return $net
}

# The input pin of a clock buffer or a clock gate
proc clock_eco_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "clock_eco: [$inst getName] has no connected input A or CLK"
}

# COUNT buffers in series ahead of INST's clock input
proc clock_eco_delay {name count master} {
  set inst [clock_eco_inst $name]
  set input [clock_eco_input $inst]
  set net [$input getNet]
  lassign [clock_eco_center $inst] x y
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [clock_eco_buffer clock_eco_delay $master $x $y]
    [$buffer findITerm A] connect $net
    set net [clock_eco_net clock_eco_delay CLOCK]
    [$buffer findITerm X] connect $net
  }
  $input connect $net
  puts "clock_eco: $count $master ahead of $name"
}

# A copy of driver NAME takes the half of its sinks on one side
# The copy stands beside the driver, so that the net that feeds both stays
# short, unless AT_SINKS is 1: then it stands among the sinks that it takes,
# to shorten their wire. Placed among its sinks, the copy of
# clock_tap_rings_1 hung 0.13 pF of new wire on the sg13g2_buf_2 that ends
# the tap's delay chain, and sign-off read the tap 0.28 ns later (run R17).
proc clock_eco_split {name {at_sinks 0}} {
  set inst [clock_eco_inst $name]
  set output [$inst findITerm X]
  set net [$output getNet]
  set input [$inst findITerm A]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} continue
    lassign [clock_eco_center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set count [llength $sinks]
  if {$count < 2} { error "clock_eco: $name drives $count sinks" }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  # The copy takes the far half from the driver
  lassign [clock_eco_center $inst] dx dy
  set low [lrange $sorted 0 [expr {$count / 2 - 1}]]
  set high [lrange $sorted [expr {$count / 2}] end]
  set mid [lindex [lindex $sorted [expr {$count / 2}]] $index]
  set own [expr {$index == 1 ? $dx : $dy}]
  set moved [expr {$own < $mid ? $high : $low}]
  set cx 0
  set cy 0
  foreach sink $moved {
    set cx [expr {$cx + [lindex $sink 1]}]
    set cy [expr {$cy + [lindex $sink 2]}]
  }
  set cx [expr {$cx / [llength $moved]}]
  set cy [expr {$cy / [llength $moved]}]
  if {!$at_sinks} {
    set cx $dx
    set cy $dy
  }
  set copy [clock_eco_buffer clock_eco_split [[$inst getMaster] getName] $cx $cy]
  [$copy findITerm A] connect [$input getNet]
  set new [clock_eco_net clock_eco_split [$net getSigType]]
  [$copy findITerm X] connect $new
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new
  }
  puts "clock_eco: $name drove $count sinks, its copy [$copy getName] takes [llength $moved]"
}

# A buffer right after the output of INST, driving all that it drove
proc clock_eco_drive {name pin master} {
  set inst [clock_eco_inst $name]
  set output [$inst findITerm $pin]
  set net [$output getNet]
  lassign [clock_eco_center $inst] x y
  set buffer [clock_eco_buffer eco_drive $master $x $y]
  set new [clock_eco_net eco_drive SIGNAL]
  $output disconnect
  $output connect $new
  [$buffer findITerm A] connect $new
  [$buffer findITerm X] connect $net
  puts "clock_eco: $master after $name/$pin"
}

# A chain of buffers up the tiles' pins on one net: each buffer stands
# beside one tile's pin and drives that pin, the diodes beside it and the
# next buffer
proc clock_eco_tile_chain {tile pin master} {
  set net [[clock_eco_inst $tile] findITerm $pin]
  set net [$net getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "clock_eco: the net of $tile/$pin has no driver" }
  lassign [clock_eco_center [$driver getInst]] px py
  set groups {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set members [list $iterm]
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      lassign [clock_eco_center [$other getInst]] ox oy
      if {abs($ox - $x) + abs($oy - $y) < 30 * [$::clock_eco_block getDbUnitsPerMicron]} { lappend members $other }
    }
    lappend groups [list [expr {abs($x - $px) + abs($y - $py)}] $x $y $members]
  }
  set previous $net
  foreach group [lsort -integer -index 0 $groups] {
    lassign $group distance x y members
    set buffer [clock_eco_buffer eco_tile_chain $master $x $y]
    [$buffer findITerm A] connect $previous
    set previous [clock_eco_net eco_tile_chain SIGNAL]
    [$buffer findITerm X] connect $previous
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  puts "clock_eco: [llength $groups] $master up the tiles' $pin pins"
}


# COUNT buffers in series between one register's clock pin and its leaf net
proc clock_eco_pin_delay {name count master} {
  set inst [clock_eco_inst $name]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  lassign [clock_eco_center $inst] x y
  $pin disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [clock_eco_buffer clock_eco_pin_delay $master $x $y]
    [$buffer findITerm A] connect $net
    set net [clock_eco_net clock_eco_pin_delay CLOCK]
    [$buffer findITerm X] connect $net
  }
  $pin connect $net
  puts "clock_eco: $count $master ahead of $name/CLK"
}

# One register's clock pin moved from its leaf net to the net that feeds
# the leaf buffer, one buffer earlier; the upper net stays within the
# fanout limit
proc clock_eco_lift {name} {
  set inst [clock_eco_inst $name]
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "clock_eco: the clock of $name comes from no buffer"
  }
  set upper [[$driver findITerm A] getNet]
  set sinks 0
  foreach iterm [$upper getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr sinks }
  }
  if {$sinks >= 8} { error "clock_eco: [$upper getName] already drives $sinks sinks" }
  $pin disconnect
  $pin connect $upper
  puts "clock_eco: $name/CLK moved above [$driver getName]"
}
