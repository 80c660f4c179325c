# Scan chain stitching by placement

# Return the clock port that reaches a flop, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Return a flop's output net, creating one for an unused output
proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return [$output getNet]
}

# Drive an output port from a net, in place of its tie cell or port buffer
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      set port_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_tie $port_net
      return
    }
  }
  # No port buffer: the port takes one of its own, so that no logic meets
  # the port directly (sign-off's port_buffers found scan_out[36] so in
  # run R14)
  $bterm disconnect
  remove_tie $port_net
  set index [regsub -all {[^0-9]} $port {}]
  set output [odb::dbNet_create $block "scan_out_buffer_${index}_net"]
  $bterm connect $output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  global_connect
}

# Remove a tie cell whose output drives nothing any more
proc remove_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]

# Group the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  dict lappend domains $clock $inst
}

# Stitch each clock's chains
# Flops are ordered row by row, in alternate directions, and the order is
# cut into chains of equal length. A synchronizer's second stage follows
# its first, so that no chain carries a first stage's output elsewhere.
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set order {}
  set second_stages {}
  foreach inst [dict get $domains $clock] {
    if {[regexp {^(.*)stage2(\$.*)$} [$inst getName] -> prefix suffix]
        && [$block findInst "${prefix}stage1$suffix"] ne "NULL"} {
      dict set second_stages "${prefix}stage1$suffix" $inst
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend order [list $row $key $inst]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    set inst [lindex $entry 2]
    lappend flops $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend flops [dict get $second_stages [$inst getName]]
    }
  }

  set count [llength $chains]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    if {$end < $total && [string match *stage1* [[lindex $flops [expr {$end - 1}]] getName]]} {
      incr end
    }
    set index [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach inst [lrange $flops $start [expr {$end - 1}]] {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
    }
    drive_port "scan_out\[$index\]" $previous
    puts "scan_stitch: chain $index on $clock, [expr {$end - $start}] flops"
    set start $end
  }
}
