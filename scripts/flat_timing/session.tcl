# Flat timing of one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set started [clock seconds]

# Report progress with the time since the start
proc progress {message} {
  puts [format "flat_timing: %s  %s (%d s)" $::label $message [expr {[clock seconds] - $::started}]]
}


# Return what a report command prints
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Read the corner's libraries and both netlists
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nerite_htf
set tiles [lsort -dictionary [lmap tile [get_cells * -filter "ref_name == htf_tile"] {get_full_name $tile}]]
if {[llength $tiles] != 4} {
  error "expected four htf_tile instances linked as modules, found [llength $tiles]"
}
progress "linked [join $tiles {, }] as modules"

# Read the parasitics of the top and of every tile copy
# Read them once, ahead of the SDC, which measures the mean clock arrival.
# A second read_spef -path adds to the first instead of replacing it, which
# doubled the wire load of every net inside the tiles.
# Keep the divider / even where the SPEF header names | (as the sign-off
# command writes for names that hold a slash). Under | no tile net matched
# the linked netlist, under / every one did.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
progress "parasitics read"

# Constrain the top with clocks propagated once the tree exists
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach sdc_file $::env(SDC) {
  source $sdc_file
}
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Give each tile the multicycle paths of its own constraints
# In the functional mode the tile's first two cluster batches have three and
# two cycles into its rank registers, and track-back's token copies two into
# its early offset registers (htf_tile.func.sdc). The tile's cell names hold
# a slash, so its registers are matched by name here. The token copies have
# an asynchronous reset, so their names end in another flop type.
proc tile_cells {tile pattern} {
  set found {}
  foreach cell [get_cells $tile/*] {
    if {[string match $tile/$pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no cell of $tile matches $pattern"
  }
  return $found
}
if {$mode eq "func"} {
  foreach tile $tiles {
    set first_batches [tile_cells $tile {u_cluster/g_batch?0?.*column_result?*?$_DFF_P_}]
    set second_batches [tile_cells $tile {u_cluster/g_batch?1?.*column_result?*?$_DFF_P_}]
    set rank_registers [concat [tile_cells $tile {u_select/place?*?$_DFF_P_}] [tile_cells $tile {u_select/taken?*?$_DFF_P_}]]
    set_multicycle_path 3 -setup -from $first_batches -to $rank_registers
    set_multicycle_path 2 -hold -from $first_batches -to $rank_registers
    set_multicycle_path 2 -setup -from $second_batches -to $rank_registers
    set_multicycle_path 1 -hold -from $second_batches -to $rank_registers
    set token_copies [tile_cells $tile {u_trackback/g_unit?*?.late$_DFF_PN0_}]
    set early_offsets [tile_cells $tile {u_trackback/early?*?$_DFF_P_}]
    set_multicycle_path 2 -setup -from $token_copies -to $early_offsets
    set_multicycle_path 1 -hold -from $token_copies -to $early_offsets
  }
  progress "the tiles' multicycle paths into selection and track-back set"
}
progress "constraints of $mode read, clocks $::env(CLOCKS)"

# Count loaded nets without parasitics
# The tree builder's dummy loads drive no net, so they are left out.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "cannot read report_parasitic_annotation: $annotation"
}
set unannotated 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {[regexp {^Found} $name]} {
    break
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
progress "$unannotated loaded nets without parasitics"

# Measure the overall figures
set results [dict create mode $mode corner $corner parasitics $::env(PARASITICS) \
  clocks $::env(CLOCKS) unannotated $unannotated]
dict set results wns [format %.4f [worst_slack -max]]
dict set results tns [format %.4f [total_negative_slack -max]]
dict set results whs [format %.4f [worst_slack -min]]
dict set results ths [format %.4f [total_negative_slack -min]]
progress "WNS [dict get $results wns] TNS [dict get $results tns] WHS [dict get $results whs] THS [dict get $results ths] ns"

# Return the owner of a pin: a tile copy, the top, or a top port
proc owner {pin} {
  set instance [$pin instance]
  if {[$instance parent] eq "NULL"} {
    return port
  }
  while {[$instance parent] ne "NULL"} {
    if {[get_full_name $instance] in $::tiles} {
      return tile
    }
    set instance [$instance parent]
  }
  return top
}

# Return the rising clock arrival at a register, midway between early and late
# Skew between two registers is taken from these, so that the 5% derates on
# the two branches do not count as skew.
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
proc clock_arrival {pin} {
  if {[dict exists $::arrivals $pin]} {
    return [dict get $::arrivals $pin]
  }
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  set arrival [expr {[llength $times] ? ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9 : 0.0}]
  dict set ::arrivals $pin $arrival
  return $arrival
}
set arrivals {}

# Return the skew from the register that launches to the one that captures
proc register_skew {start_pin end_pin} {
  set launch [get_full_name [$start_pin instance]]
  set capture [get_full_name [$end_pin instance]]
  if {![dict exists $::clock_pins $launch] || ![dict exists $::clock_pins $capture]} {
    return ""
  }
  return [expr {[clock_arrival [dict get $::clock_pins $capture]] - [clock_arrival [dict get $::clock_pins $launch]]}]
}

# Time the boundary paths, the worst through any tile pin to each endpoint
set boundary {}
foreach tile $tiles {
  lappend boundary {*}[get_pins $tile/*]
}
set classes {tile_tile tile_top top_tile}
set report_file [open $::env(REPORT) w]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach class $classes {
    dict set found $class [dict create count 0 failing 0 worst "" path "" skew 0.0 start "" end ""]
  }
  set ends [find_timing_paths -through $boundary -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set from [owner $start_pin]
    set to [owner $end_pin]
    if {$from eq "tile" && $to eq "tile"} {
      set class tile_tile
    } elseif {$from eq "tile"} {
      set class tile_top
    } else {
      set class top_tile
    }
    set slack [expr {[$end slack] * 1e9}]
    set figures [dict get $found $class]
    dict incr figures count
    if {$slack < 0} {
      dict incr figures failing
    }
    if {[dict get $figures worst] eq "" || $slack < [dict get $figures worst]} {
      dict set figures worst $slack
      dict set figures path "[get_full_name $start_pin] to [get_full_name $end_pin]"
      dict set figures start [expr {$from eq "port" ? [get_ports [get_full_name $start_pin]] : [$start_pin instance]}]
      dict set figures end [expr {$to eq "port" ? [get_ports [get_full_name $end_pin]] : $end_pin}]
    }
    if {$::env(CLOCKS) eq "propagated" && $side eq "max"} {
      set skew [register_skew $start_pin $end_pin]
      if {$skew ne "" && abs($skew) > abs([dict get $figures skew])} {
        dict set figures skew $skew
      }
    }
    dict set found $class $figures
  }
  foreach class $classes {
    set figures [dict get $found $class]
    foreach key {count failing path} {
      dict set results ${check}_${class}_$key [dict get $figures $key]
    }
    set worst [dict get $figures worst]
    dict set results ${check}_${class}_worst [expr {$worst eq "" ? "" : [format %.4f $worst]}]
    if {$side eq "max"} {
      dict set results ${class}_skew [expr {$::env(CLOCKS) eq "propagated" ? [format %.4f [dict get $figures skew]] : ""}]
    }
    if {[dict get $figures start] ne ""} {
      puts $report_file "$check, worst $class path"
      puts $report_file [captured {
        report_checks -path_delay $side -through $boundary -from [dict get $figures start] \
          -to [dict get $figures end] -format full_clock_expanded -fields {slew capacitance fanout}
      }]
    }
    progress [format "%-5s %-9s %5d paths, %d failing, worst %s ns" $check $class \
      [dict get $figures count] [dict get $figures failing] [dict get $results ${check}_${class}_worst]]
  }
}

# Find the worst paths that stay inside one tile
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst ""
  foreach tile $tiles {
    set cells [get_cells $tile/*]
    foreach end [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1] {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  dict set results ${check}_inside_tile [expr {$worst eq "" ? "" : [format %.4f $worst]}]
  progress "$check inside a tile, worst [dict get $results ${check}_inside_tile] ns"
}
close $report_file

# Write the figures for the summary
set channel [open $::env(RESULT) w]
dict for {key value} $results {
  puts $channel [list $key $value]
}
close $channel
progress "figures written to [file tail $::env(RESULT)]"
