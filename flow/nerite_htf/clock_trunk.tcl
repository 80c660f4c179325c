# trg_clk trunk and taps

# Register groups by instance prefix, each with a tap of its own. Cells
# that match no prefix belong to the south strip. Sorter stages follow
# sorter_stages.tcl.
set ::trunk_groups {
  feeder {u_feeder/}
  rings {u_seg_ring/ u_trk_ring/ u_readout/}
}
source $::env(FLOW_DIR)/nerite_htf/sorter_stages.tcl
foreach {stage anchor} $::sorter_stages {
  lappend ::trunk_groups [string map {/ _} $stage] [list "$stage/"]
}
set ::trunk_buffer sg13g2_buf_16
set ::tap_buffer sg13g2_buf_8
set ::root_buffer sg13g2_buf_16
# Trunk wire between two buffers, in um
# Taps hang on the wire between buffers. A buffer at every tap cost about
# 0.15 ns a stage and put tile 0's pin at 4.3 ns (run R13).
set ::trunk_step 800.0

# Tallest span of one tap's sinks, in um
# The feeder's registers run the whole west strip, and one tap for them
# grew a tree of 20 buffers in series (run R13).
set ::tap_span 1300.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port [$block findBTerm trg_clk]
set root [$port getNet]

# Return a tile's clock pin and the cell that drives it from the trunk:
# its root gate, or the tile itself where the netlist has none
proc tile_clock_sink {tile} {
  set pin [$tile findITerm trg_clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      return [list $pin [[$iterm getInst] findITerm CLK]]
    }
  }
  return [list $pin $pin]
}

# Sort the trunk's sinks into taps
set taps {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htf_tile"} {
    lappend tiles $inst
  }
}
foreach tile [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] {
  lassign [tile_clock_sink $tile] pin sink
  if {[$sink getNet] ne $root} {
    error "clock_trunk: [$tile getName] is not clocked from trg_clk"
  }
  lassign [$pin getAvgXY] found x y
  dict set taps [$tile getName] sinks [list $sink]
  dict set taps [$tile getName] point [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  # Place the root gate at the tile's clock pin
  if {$sink ne $pin} {
    set gate [$sink getInst]
    $gate setLocation [expr {round($x - 20 * $dbu)}] [expr {round($y)}]
    # Drive the tile's clock pin from a strong buffer
    # The root gate is the library's only clock gate, sg13g2_slgcp_1, and
    # the tile's clock pin loads it with 150 fF: sign-off read 0.94 ns of
    # slew at the pin and 0.81 ns through the gate, and the tile's view
    # then gave 3.92 ns from its clock to its candidate outputs (run R14).
    set gated [[$gate findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::root_buffer] "clock_root_[$tile getName]"]
    $buffer setLocation [expr {round($x - 20 * $dbu)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block "clock_root_[$tile getName]_net"]
    $root_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $root_net
    $pin connect $root_net
  }
}
set tile_sinks [lmap tap [dict keys $taps] {lindex [dict get $taps $tap sinks] 0}]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal] || $iterm in $tile_sinks} continue
  set name [[$iterm getInst] getName]
  set group south
  foreach {candidate prefixes} $::trunk_groups {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set group $candidate
      }
    }
  }
  dict lappend groups $group $iterm
}

# Trunk path: east along the south strip, then north up the east strip
# beside the tiles' clock pins
set port_box [$port getBBox]
set ::port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set tile_xmax 0
set tile_ymin 1e9
foreach tile $tiles {
  set tile_xmax [expr {max($tile_xmax, [[$tile getBBox] xMax] / $dbu)}]
  set tile_ymin [expr {min($tile_ymin, [[$tile getBBox] yMin] / $dbu)}]
}
set core_ymin [expr {[[$block getCoreArea] yMin] / $dbu}]
set ::trunk_x [expr {$tile_xmax + 15.0}]
set ::tile_ymin $tile_ymin
set ::trunk_y [expr {($core_ymin + $tile_ymin) / 2.0}]
set ::trunk_top 0
dict for {tap info} $taps {
  set ::trunk_top [expr {max($::trunk_top, [lindex [dict get $info point] 1])}]
}

# Nearest point of the trunk, as a distance along it
proc trunk_distance {x y} {
  # Cells of the south strip take their tap from its run, and the rest,
  # the west strip's too, at their own height
  if {$y <= $::tile_ymin} {
    return [expr {abs(min(max($x, min($::port_x, $::trunk_x)), max($::port_x, $::trunk_x)) - $::port_x)}]
  }
  return [expr {abs($::trunk_x - $::port_x) + min($y, $::trunk_top) - $::trunk_y}]
}
proc trunk_point {distance} {
  set run [expr {abs($::trunk_x - $::port_x)}]
  if {$distance <= $run} {
    return [list [expr {$::port_x + ($::trunk_x > $::port_x ? $distance : -$distance)}] $::trunk_y]
  }
  return [list $::trunk_x [expr {$::trunk_y + $distance - $run}]]
}

# Split groups taller than tap_span into bands by y
set banded [dict create]
dict for {group iterms} $groups {
  set ys {}
  foreach iterm $iterms {
    lappend ys [lindex [[$iterm getInst] getLocation] 1]
  }
  set ys [lsort -integer $ys]
  set low [lindex $ys 0]
  set bands [expr {max(1, int(ceil(([lindex $ys end] - $low) / $dbu / $::tap_span)))}]
  if {$bands == 1} {
    dict set banded $group $iterms
    continue
  }
  set height [expr {([lindex $ys end] - $low + 1) / double($bands)}]
  foreach iterm $iterms {
    set band [expr {min($bands - 1, int(([lindex [[$iterm getInst] getLocation] 1] - $low) / $height))}]
    dict lappend banded ${group}_$band $iterm
  }
}
set groups $banded

# Tap each group at the trunk point nearest its sinks
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / $dbu}]
    set sum_y [expr {$sum_y + $y / $dbu}]
  }
  set count [llength $iterms]
  dict set taps $group sinks $iterms
  dict set taps $group point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
dict for {tap info} $taps {
  dict set taps $tap distance [trunk_distance {*}[dict get $info point]]
}

# Trunk buffers from the port, trunk_step apart
set length 0.0
dict for {tap info} $taps {
  set length [expr {max($length, [dict get $info distance])}]
}
set stops {}
for {set distance 0.0} {$distance < $length} {set distance [expr {$distance + $::trunk_step}]} {
  lappend stops $distance
}

set trunk_master [[ord::get_db] findMaster $::trunk_buffer]
set tap_master [[ord::get_db] findMaster $::tap_buffer]
set net $root
set stop_nets {}
set index 0
foreach distance $stops {
  lassign [trunk_point $distance] x y
  set inst [odb::dbInst_create $block $trunk_master "clock_trunk_$index"]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_${index}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend stop_nets $distance $net
  incr index
}

# Hang each tap on the trunk and move its sinks to it
set tap_nets {}
dict for {tap info} $taps {
  set distance [dict get $info distance]
  set stop [expr {int(floor($distance / $::trunk_step))}]
  set trunk_net [dict get $stop_nets [lindex $stops $stop]]
  lassign [trunk_point $distance] x y
  set inst [odb::dbInst_create $block $tap_master "clock_tap_$tap"]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $trunk_net
  set net [odb::dbNet_create $block "clock_tap_${tap}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm [dict get $info sinks] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "clock_trunk: tap %-24s %5d sinks at %6.0f um along the trunk" $tap [llength [dict get $info sinks]] $distance]
}
global_connect
puts "clock_trunk: [llength $stops] trunk buffers over [format %.0f $length] um, [dict size $taps] taps"

# Build trees below the taps and every gated clock
# Without the list the tree builder buffers the trunk again, and a gated
# net that is left out gets no tree.
set clock_nets $tap_nets
lappend clock_nets [[[$block findBTerm cfg_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend clock_nets [$gated getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_nets]]
puts "clock_trunk: tree below [llength $clock_nets] nets"
