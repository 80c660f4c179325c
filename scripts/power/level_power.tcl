# Workload power of one level

set level $::env(LEVEL)
set odb_file $::env(ODB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set work $::env(WORK)
set loads [expr {[info exists ::env(LOADS)] ? $::env(LOADS) : "0 8 30"}]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set project [file normalize [file join [file dirname [info script]] .. ..]]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Stop on a missing input, so that no figure comes from part of the design
proc stop {message} {
  puts "level_power: $message"
  puts "POWER FAIL"
  exit 1
}

foreach load $loads {
  if {![file isfile $work/workload_$load.vcd]} {
    stop "missing $work/workload_$load.vcd"
  }
}
if {![file isfile $odb_file]} {
  stop "missing $odb_file"
}

# Read the standard cells and the database
# The macros stay black boxes while the standard cells are judged. With their
# views read, activity propagation stops at their clock-to-output arcs and
# leaves the logic behind them (the whole sorter) without activity.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $odb_file
if {$level == "nerite_htf"} {
  set scopes {top nerite_htf_tb/dut}
} else {
  set scopes {}
  foreach tile {0 1 2 3} {
    lappend scopes tile$tile nerite_htf_tb/dut/u_tile$tile
  }
}
read_sdc $project/flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set clock_period [get_property [get_clocks trg_clk] period]

# Annotate extracted parasitics, or estimate them from placement
if {$spef_file != ""} {
  if {![file isfile $spef_file]} {
    stop "missing $spef_file"
  }
  read_spef $spef_file
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}
puts "level_power: $level from $odb_file, $parasitics parasitics"

# Rename as the simulated netlist was renamed, after the parasitics are read
source $project/scripts/power/cell_names.tcl

# Sort the instances into SRAMs, tiles and standard cells
set srams {}
set cells {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master == $sram} {
    lappend srams $inst
  } elseif {$master != "htf_tile"} {
    lappend cells $inst
  }
}
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
puts "level_power: [llength $cells] standard cells, [llength $gates] clock gates, [llength $srams] SRAMs"

set out $work/$level
file mkdir $out
set macro_pins {}
foreach inst [get_cells -filter "ref_name == htf_tile || ref_name == $sram" *] {
  lappend macro_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
}

foreach load $loads {
  foreach {label scope} $scopes {
    set name ${load}_$label
    puts "level_power: workload_$load, $label from $scope"

    # A tile's clock comes from its root gate at the top
    # With the clock defined on the tile's port, OpenSTA takes the port's
    # activity from the clock and not from the simulation, which it warns
    # of (STA-1453) when the port never toggled: a tile whose root gate
    # stayed shut was then counted with a running clock tree (2.94 mW of
    # 3.18 mW at 0%, run R14). The port's simulated activity is read first
    # against a virtual clock. A tile whose clock did not toggle in the
    # window is judged so, every pin from the simulation, and its clock
    # buffers then count as logic. Otherwise the clock is defined on the
    # port again, and the fraction of cycles in which it ran is written to
    # the record.
    set clock_stopped 0
    set clock_fraction 1.0
    if {$level == "htf_tile"} {
      delete_clock [all_clocks]
      create_clock -name trg_clk -period $clock_period
      read_vcd -scope $scope $work/workload_$load.vcd
      set port_activity [get_property [get_ports trg_clk] activity]
      if {[lindex $port_activity 2] != "vcd"} {
        stop "the tile's clock port took no activity from the simulation ([lindex $port_activity 2])"
      }
      set clock_fraction [expr {[lindex $port_activity 0] * $clock_period * 1e-9 / 2.0}]
      if {[lindex $port_activity 0] == 0} {
        set clock_stopped 1
        puts "level_power: $name, the tile's clock did not toggle in the window"
      } else {
        delete_clock [all_clocks]
        read_sdc $project/flow/constraints/$level.func.sdc
        set_propagated_clock [all_clocks]
        read_vcd -scope $scope $work/workload_$load.vcd
        puts "level_power: $name, the tile's clock ran in [format %.3f $clock_fraction] of the cycles"
      }
    } else {
      read_vcd -scope $scope $work/workload_$load.vcd
    }

    # Count the pins that the simulation did not reach
    # Only the clock roots may take their activity from the constraints.
    set missed 0
    foreach pin [get_pins -of_objects $cells] {
      if {[get_property $pin direction] == "internal"} {
        continue
      }
      set origin [lindex [get_property $pin activity] 2]
      if {$origin != "vcd" && $origin != "clock"} {
        if {$missed < 5} {
          puts "level_power: no activity on [get_full_name $pin] ($origin)"
        }
        incr missed
      }
    }

    # Record how often each clock gate opens, per cycle of its own clock
    set channel [open $out/$name.gates w]
    foreach gate $gates {
      set gated [lindex [get_property [get_pins [get_full_name $gate]/GCLK] activity] 0]
      set clock [lindex [get_property [get_pins [get_full_name $gate]/CLK] activity] 0]
      if {$clock <= 0 && $clock_stopped} {
        puts $channel "[get_full_name $gate] 0.0"
        continue
      }
      if {$clock <= 0} {
        stop "clock gate [get_full_name $gate] has no clock activity"
      }
      puts $channel "[get_full_name $gate] [expr {$gated / $clock}]"
    }
    close $channel

    # Keep the macro input activity for their pin loads below
    foreach pin $macro_pins {
      set activity [get_property $pin activity]
      if {[lindex $activity 2] != "vcd" && [lindex $activity 2] != "clock"} {
        puts "level_power: no activity on [get_full_name $pin] ([lindex $activity 2])"
        incr missed
      }
      dict set density $load [get_full_name $pin] [lindex $activity 0]
    }

    # Write the power by group
    report_power
    report_power -format json -digits 5 > $out/$name.json
    set channel [open $out/$name.info w]
    puts $channel "parasitics $parasitics"
    puts $channel "missed $missed"
    puts $channel "cells [llength $cells]"
    puts $channel "odb $odb_file"
    puts $channel "clock_stopped $clock_stopped"
    puts $channel "clock_fraction $clock_fraction"
    close $channel
    puts "level_power: $name written, $missed pins without simulated activity"
  }
}

if {$level == "nerite_htf"} {
  # Read the macro views for the SRAM power and the macro pin loads
  # The tile has only slow and fast views. The slow one gives the capacitance
  # of its pins, and its own power comes from its own run.
  read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
  if {![file isfile $::env(TILE_LIB)]} {
    stop "missing $::env(TILE_LIB)"
  }
  read_liberty $::env(TILE_LIB)

  # Take the supply of the typical corner
  set supply 1.20

  foreach load $loads {
    read_vcd -scope nerite_htf_tb/dut $work/workload_$load.vcd
    report_power -instances $srams
    report_power -instances $srams -format json -digits 5 > $out/${load}_top.srams.json

    # Count the SRAM inputs that propagation left without activity
    set sram_missed 0
    foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
      if {[lindex [get_property $pin activity] 2] == "unknown"} {
        incr sram_missed
      }
    }

    # Add the switching of the macro input pins, which the black boxes left out
    set pin_power 0.0
    foreach pin $macro_pins {
      set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      set capacitance [get_property [get_lib_pins $cell/[get_property $pin lib_pin_name]] capacitance]
      set activity [dict get $density $load [get_full_name $pin]]
      set pin_power [expr {$pin_power + 0.5 * $capacitance * 1e-12 * $supply * $supply * $activity}]
    }
    set channel [open $out/${load}_top.info a]
    puts $channel "macro_pins $pin_power"
    puts $channel "sram_missed $sram_missed"
    close $channel
    puts "level_power: workload_$load, SRAMs written with $sram_missed inputs without activity, macro pin loads $pin_power W"
  }
}
puts "level_power: done"
