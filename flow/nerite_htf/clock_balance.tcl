# trg_clk balance against the tiles

# The trunk reaches the four tiles' clock pins at different points along
# its length, and each tile adds its own insertion delay below the pin.
# Every register of the top faces a tile or a port register, and a port
# register shares a pipeline with a facing one (the feeder's beat and
# window registers, run R12), so every top register group is brought to
# the latency of the tiles' registers: the tile pins to the latest one,
# and each group's mean register arrival to that pin latency plus the
# mean of the tile's clock tree arcs. The delay goes in front of each tap,
# before the setup and hold repair.
set ::balance_tolerance 0.05
set ::delay_cell sg13g2_dlygate4sd3_1
set ::trim_cell sg13g2_buf_2

# Clock wires at Metal4's resistance and capacitance
# The platform's clock wire estimate (2.5 ohm/um) put the trunk's third
# stage at 1.37 ns, where sign-off read 0.78 ns on the routed trunk and
# taps, which ran on Metal3 and Metal4; the feeder's registers came out
# 1.1 ns earlier than the balance had put them, and port skew read
# 1.169 ns (run R14). At Metal4's values the same tree reads 1.00 ns.
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean arrival of a list of pins
proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return the copies of a tap's buffer
# The tree builder can split a tap's sinks onto a copy of its buffer, named
# clone_N_clock_tap_TAP, on the trunk beside it. In run R14 one such copy
# kept a tile control's registers on the trunk at 1.6 to 1.9 ns while the
# rest of the top was brought to 6 ns, and its scan paths into the feeder
# missed hold by 1.97 ns.
proc tap_clones {tap} {
  set clones {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clone_\\d+_clock_tap_${tap}\$" [$inst getName]]} {
      lappend clones $inst
    }
  }
  return $clones
}

# Put a tap's copies on the net of the tap's input, so that the delay in
# front of the tap reaches them too
proc tap_join_clones {tap} {
  set tap_net [[[[ord::get_db_block] findInst clock_tap_$tap] findITerm A] getNet]
  set joined 0
  foreach clone [tap_clones $tap] {
    set input [$clone findITerm A]
    if {[$input getNet] ne $tap_net} {
      $input disconnect
      $input connect $tap_net
      incr joined
    }
    puts "clock_balance: [$clone getName] joins clock_tap_$tap"
  }
  if {$joined} {
    estimate_parasitics -placement
  }
}

# Return the input pins of a tap and its copies
proc tap_inputs {tap} {
  set pins [get_pins clock_tap_$tap/A]
  foreach clone [tap_clones $tap] {
    lappend pins [get_pins [$clone getName]/A]
  }
  return $pins
}

# Add delay cells in front of a tap until its pins reach the target
# A delay cell goes in while the gap is larger than the last one measured,
# and small buffers trim the rest.
set ::delay_step 0.6
proc balance_tap {tap pins target} {
  set input [tap_inputs $tap]
  set location [lmap value [lrange [[sta::sta_to_db_inst [get_cells clock_tap_$tap]] getLocation] 0 1] {
    ord::dbu_to_microns $value
  }]
  set count 0
  while {[set gap [expr {$target - [balance_mean $pins]}]] > $::balance_tolerance} {
    set cell [expr {$gap > $::delay_step ? $::delay_cell : $::trim_cell}]
    insert_buffer -buffer_cell $cell -load_pins $input \
      -location $location -buffer_name clock_delay_$tap -net_name clock_delay_$tap
    estimate_parasitics -placement
    set added [expr {$gap - ($target - [balance_mean $pins])}]
    if {$cell eq $::delay_cell} {
      set ::delay_step $added
    }
    incr count
    if {$count > 40} {
      error "clock_balance: $tap does not reach $target ns"
    }
  }
  return $count
}

# Match every tile pin to the latest one
set tiles [get_cells -filter "ref_name == htf_tile" *]
if {![llength $tiles]} {
  error "clock_balance: no tile"
}
set pin_latency 0.0
foreach tile $tiles {
  set pin_latency [expr {max($pin_latency, [get_property [get_pins [get_full_name $tile]/trg_clk] arrival_max_rise])}]
}
foreach tile $tiles {
  set name [get_full_name $tile]
  set count [balance_tap $name [get_pins $name/trg_clk] $pin_latency]
  puts [format "clock_balance: %s pin at %.3f ns after %d delay cells" $name \
    [get_property [get_pins $name/trg_clk] arrival_max_rise] $count]
}

# Read the tile's insertion delay from its slow view
set tile_lib [lsearch -inline [split $::env(ADDITIONAL_SLOW_LIBS)] *htf_tile_slow.lib]
set channel [open $tile_lib]
set text [read $channel]
close $channel
if {![regexp {min_clock_tree_path;?\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> tile_min]
    || ![regexp {max_clock_tree_path;?\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> tile_max]} {
  error "clock_balance: no clock tree path in $tile_lib"
}
set register_latency [expr {$pin_latency + ($tile_min + $tile_max) / 2.0}]
puts [format "clock_balance: tile insertion %.3f to %.3f ns, registers at %.3f ns" \
  $tile_min $tile_max $register_latency]

# Find the register clock pins below each tap, by the clock gate above them
# The walk goes through buffers, delay cells and clock gates, and stops at
# register clock pins and at macros. Pins with no gate above them within
# the tap are listed under the tap's own name.
proc tap_registers {tap} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set queue [list [list [[[$block findInst clock_tap_$tap] findITerm X] getNet] ""]]
  foreach clone [tap_clones $tap] {
    lappend queue [list [[$clone findITerm X] getNet] ""]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $gate]
          }
        }
      } elseif {[string match sg13g2_* $master]} {
        dict lappend leaves $gate [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $leaves
}

# Delay each tap to the tiles' registers
# A tap is judged by its ungated registers where it has any, since its
# gates are then brought to the same latency one by one.
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clock_tap_* $name] || [string match clock_tap_u_tile* $name]} continue
  lappend taps [string range $name [string length clock_tap_] end]
}
foreach tap [lsort $taps] {
  tap_join_clones $tap
  set leaves [tap_registers $tap]
  if {![dict size $leaves]} continue
  if {[dict exists $leaves ""]} {
    set pins [dict get $leaves ""]
  } else {
    set pins [concat {*}[dict values $leaves]]
  }
  set before [balance_mean $pins]
  set count [balance_tap $tap $pins $register_latency]
  puts [format "clock_balance: %-26s %5d registers from %.3f to %.3f ns, %d delay cells" \
    $tap [llength $pins] $before [balance_mean $pins] $count]
}

# Move a late clock pin up its clock path
# The pin goes to the input of the tree buffer above it, stage by stage,
# while the arrival there is still no earlier than the shift asks. The walk
# stays below the tap, since a clock gate hung on the tap's delay cells
# loaded them with 0.3 pF and 2 ns of slew (run R13). Returns the number
# of stages.
proc balance_retap {clock_pin shift} {
  set target [expr {[get_property $clock_pin arrival_max_rise] - $shift}]
  set db_pin [sta::sta_to_db_pin $clock_pin]
  set net [$db_pin getNet]
  set stages 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [string match clock_tap_* $name] || [string match clock_delay_* $name]
        || [string match clock_trunk_* $name] || [string match clone_*_clock_tap_* $name]} break
    set arrival [get_property [get_pins $name/A] arrival_max_rise]
    if {$arrival < $target - $::balance_tolerance} break
    set net [[$inst findITerm A] getNet]
    incr stages
  }
  if {$stages} {
    $db_pin disconnect
    retap_connect $db_pin $net
    estimate_parasitics -placement
  }
  return $stages
}

# Connect a moved clock pin to a net within the fanout limit of 8
# Moved pins gathered on the taps' nets: sign-off read 38 loads on one tap
# and 0.5 ns of slew at the SRAMs' clocks (run R14). A net that is full
# takes a buffer of its own for the moved pins, beside the pin.
set ::retap_fanout 8
set ::retap_count 0
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}
proc retap_connect {db_pin net} {
  if {[net_loads $net] < $::retap_fanout} {
    $db_pin connect $net
    return
  }
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clock_retap_* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      if {[net_loads $output] < $::retap_fanout} {
        $db_pin connect $output
        return
      }
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_retap_$::retap_count]
  lassign [$db_pin getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block clock_retap_${::retap_count}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $db_pin connect $output
  global_connect
  incr ::retap_count
}

# Bring each clock gate of the top to the same latency
# The tree builder builds the tree below each gate on its own, so a gate
# with few registers reaches them earlier than its tap's other registers,
# and one with many later. An early gate gets delay cells in front of it,
# and a late one takes its clock from higher up the tap's tree.
set early 0
set late 0
foreach tap [lsort $taps] {
  dict for {gate pins} [tap_registers $tap] {
    if {$gate eq ""} continue
    set mean [balance_mean $pins]
    if {$mean > $register_latency + $::balance_tolerance} {
      set moved [balance_retap [get_pins $gate/CLK] [expr {$mean - $register_latency}]]
      puts [format "clock_balance: gate %s, %d registers from %.3f to %.3f ns, clock taken %d stages earlier" \
        $gate [llength $pins] $mean [balance_mean $pins] $moved]
      incr late
      set mean [balance_mean $pins]
    }
    if {$mean >= $register_latency - $::balance_tolerance} continue
    set input [get_pins $gate/CLK]
    set location [lmap value [lrange [[[ord::get_db_block] findInst $gate] getLocation] 0 1] {
      ord::dbu_to_microns $value
    }]
    set count 0
    while {[set gap [expr {$register_latency - [balance_mean $pins]}]] > $::balance_tolerance} {
      set cell [expr {$gap > $::delay_step ? $::delay_cell : $::trim_cell}]
      insert_buffer -buffer_cell $cell -load_pins $input \
        -location $location -buffer_name clock_delay_gate -net_name clock_delay_gate
      estimate_parasitics -placement
      incr count
      if {$count > 40} {
        error "clock_balance: gate $gate does not reach $register_latency ns"
      }
    }
    incr early
  }
}
puts "clock_balance: $early early gates delayed, $late late gates taken earlier"

# Take late SRAM clocks from higher up their tree
# An SRAM's clock to output takes about 6.8 ns at the slow corner, and its
# capture registers sit at the registers' latency, so its clock pin must be
# no later than that latency less 0.3 ns.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set pin [get_pins [$inst getName]/A_CLK]
  set arrival [get_property $pin arrival_max_rise]
  set limit [expr {$register_latency - 0.3}]
  set moved 0
  if {$arrival > $limit} {
    set moved [balance_retap $pin [expr {$arrival - $limit + 0.2}]]
  }
  puts [format "clock_balance: SRAM %s clock from %.3f to %.3f ns, %d stages earlier" \
    [$inst getName] $arrival [get_property $pin arrival_max_rise] $moved]
}

# Write the latencies at the boundary
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/clock_latency_balanced.rpt

# Repair slew and capacitance with a margin before the timing repair
# The timing repair buffers no net of one load, and the limits are the
# library's 2.5 ns: a root gate's enable crossed its tile from a nand3_1
# at 2.3 ns of slew, and the enable path missed by 1.97 ns (run R14).
if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
  estimate_parasitics -placement
  repair_design_helper
}

source $::env(FLOW_DIR)/common/post_cts.tcl
