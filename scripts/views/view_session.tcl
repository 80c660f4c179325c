# Top timed against the tile's views

set corner $::env(VIEW_CORNER)
set started [clock seconds]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set handoff $::env(HANDOFF)

# Report progress with the time since the start
proc progress {message} {
  puts [format "view_timing: %s  %s (%d s)" $::corner $message [expr {[clock seconds] - $::started}]]
}

# Link the top with the tile as a library cell
foreach library $::env(LIBS) {
  read_liberty $library
}
read_liberty $handoff/htf_tile/htf_tile_$corner.lib
read_verilog $handoff/nerite_htf/6_final.v
link_design nerite_htf
set tiles [lsort [lmap inst [get_cells * -filter "ref_name == htf_tile"] {get_full_name $inst}]]
if {[llength $tiles] != 4} {
  error "expected four htf_tile instances, found [llength $tiles]"
}
read_spef $handoff/nerite_htf/6_final_$corner.spef
progress "linked [join $tiles {, }] to the tile's view, parasitics read"

# Constrain the top as the flat run does
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Return the owner of a pin: a tile, the top, or a top port
proc owner {pin} {
  set instance [$pin instance]
  if {$instance eq "NULL" || [$instance parent] eq "NULL"} {
    return port
  }
  if {[get_full_name $instance] in $::tiles} {
    return tile
  }
  return top
}

# Sort the tile pins by direction
set inputs {}
set outputs {}
foreach tile $tiles {
  foreach pin [get_pins $tile/* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "trg_clk"} {
      lappend inputs $pin
    }
  }
  lappend outputs {*}[get_pins $tile/* -filter "direction == output"]
}

# Time the boundary paths by class
set results [dict create corner $corner]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [dict create tile_tile "" tile_top "" top_tile ""]
  set count [dict create tile_tile 0 tile_top 0 top_tile 0]
  set ends [find_timing_paths -through [concat $inputs $outputs] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set from [owner [get_property $end startpoint]]
    set to [owner [get_property $end endpoint]]
    if {$from eq "tile" && $to eq "tile"} {
      set class tile_tile
    } elseif {$from eq "tile"} {
      set class tile_top
    } elseif {$to eq "tile"} {
      set class top_tile
    } else {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    dict incr count $class
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set results ${check}_${class}_path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
  }
  foreach class {tile_tile tile_top top_tile} {
    set value [dict get $worst $class]
    dict set results ${check}_${class}_worst [expr {$value eq "" ? "" : [format %.4f $value]}]
    dict set results ${check}_${class}_count [dict get $count $class]
    progress [format "%-5s %-9s %5d ends, worst %s ns" $check $class [dict get $count $class] [dict get $results ${check}_${class}_worst]]
  }
}

set channel [open $::env(RESULT) w]
dict for {key value} $results {
  puts $channel [list $key $value]
}
close $channel
progress "figures written to [file tail $::env(RESULT)]"
