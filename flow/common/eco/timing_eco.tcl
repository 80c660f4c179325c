# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/outline.tcl
if {![env_var_exists_and_non_empty ECO_INPUT]} { set ::env(ECO_INPUT) 5_4_eco.odb }
if {![env_var_exists_and_non_empty ECO_NAME]} { set ::env(ECO_NAME) 5_5_timing_eco }
set ::eco_spef $::env(RESULTS_DIR)/$::env(ECO_NAME)

# Extract in a session of its own
# OpenRCX rewrites the wires of the database that it extracts, and the
# detailed router then stops on them (DRT-1010), so this session never
# extracts.
proc eco_run_extract {name database} {
  set spef $::eco_spef.$name
  set ::env(ECO_EXTRACT_DB) $database
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/common/eco/extract.tcl >@ stdout 2>@ stderr
}
proc eco_read_spef {name} {
  set spef $::eco_spef.$name
  read_spef -corner slow $spef.slow.spef
  read_spef -corner fast $spef.fast.spef
}
proc eco_extract {name database} {
  eco_run_extract $name $database
  eco_read_spef $name
}

# The constraints of the repair
# Without ECO_ROUTED_SDC the repair reads the SDC written at the global
# route. With ECO_ROUTED_SDC=1 the routed database is extracted first, and
# a session of its own reads the flow's SDC again on the routed clock
# (reference_sdc.tcl), so that the port delays refer to the register that
# sign-off picks.
set eco_routed_sdc [expr {[env_var_exists_and_non_empty ECO_ROUTED_SDC] && $::env(ECO_ROUTED_SDC)}]
if {$eco_routed_sdc} {
  eco_run_extract before $::env(ECO_INPUT)
  set eco_sdc $::env(ECO_NAME)_input.sdc
  set ::env(ECO_REFERENCE_DB) $::env(RESULTS_DIR)/$::env(ECO_INPUT)
  set ::env(ECO_REFERENCE_SPEF) $::eco_spef.before.slow.spef
  set ::env(ECO_REFERENCE_OUT) $::env(RESULTS_DIR)/$eco_sdc
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/common/eco/reference_sdc.tcl >@ stdout 2>@ stderr
} else {
  set eco_sdc 5_1_grt.sdc
}
load_design $::env(ECO_INPUT) $eco_sdc
if {[env_var_exists_and_non_empty ECO_LOAD_TCL]} {
  source $::env(ECO_LOAD_TCL)
}
set_propagated_clock [all_clocks]
# Constraints of the repair's own, such as margins for paths that the
# level's views read optimistically
if {[env_var_exists_and_non_empty ECO_SDC_TCL]} {
  source $::env(ECO_SDC_TCL)
}

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]

# Report slack and electrical misses
# sta::max_fanout_violation_count crashes in this OpenROAD (signal 11 in
# CheckFanouts), so fanout is left to sign-off.
proc eco_report {label} {
  puts "timing_eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "timing_eco: $label: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints missed;\
    [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# Record each cell and the pin shapes of every signal net
# A net keeps its wire only if every pin on it keeps its shape, so a cell
# that is resized in place keeps its routes where the new master's pins
# lie where the old ones did.
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Measure the slack before any edit
if {$eco_routed_sdc} {
  eco_read_spef before
} else {
  eco_extract before $::env(ECO_INPUT)
}
eco_report "before the repair"

# Find routes far longer than their placed span
# repair_design buffers by the Steiner length of the placed pins, so a
# route that detoured in congestion looks short to it and its slew stays
# unrepaired (RSZ-0075). Such nets are cut by wire length below.
# A bound of 0 leaves the detours alone.
set detour_ratio [expr {[env_var_exists_and_non_empty ECO_DETOUR_RATIO] ? $::env(ECO_DETOUR_RATIO) : 2.0}]
set max_wire [expr {[env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH] ? $::env(ECO_MAX_WIRE_LENGTH) : 200}]
set signal_nets {}
foreach net [$eco_block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend signal_nets [$net getName]
  }
}
set lengths $::env(REPORTS_DIR)/$::env(ECO_NAME)_wire_length.rpt
suppress_message GRT 240
report_wire_length -net $signal_nets -detailed_route -file $lengths
unsuppress_message GRT 240
set detoured {}
set channel [open $lengths]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^drt: (\S+) ([0-9.]+)} $line -> name routed]} continue
  set box [[$eco_block findNet $name] getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($eco_dbu)}]
  if {$max_wire > 0 && $routed > $max_wire && $routed > $detour_ratio * $span} {
    lappend detoured $name
  }
}
close $channel
puts "timing_eco: [llength $detoured] routes over $max_wire um and $detour_ratio times their pins' span"

remove_fillers

# Edits that the incremental global route cannot follow (a buffer removal
# merges nets whose routes it holds, GRT-0703) come before it starts. The
# hook removes the wires of the nets that it changes.
if {[env_var_exists_and_non_empty ECO_EARLY_TCL]} {
  source $::env(ECO_EARLY_TCL)
}
lassign [eco_snapshot] ::eco_cells ::eco_nets

# Keep rerouted nets out of a notch
# The notch's obstructions did not keep the incremental route out of it
# (48 shorts at the top after a repair round, run R11), so the global
# router also gets no capacity there.
lassign [die_outline] xmin ymin xmax ymax notch_x notch_y
set tech [ord::get_db_tech]
set min_layer [$eco_block getMinRoutingLayer]
set max_layer [$eco_block getMaxRoutingLayer]
if {$notch_x < $xmax && $notch_y < $ymax} {
  for {set level $min_layer} {$level <= $max_layer} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set_global_routing_region_adjustment [list $notch_x $notch_y $xmax $ymax] \
      -layer [$layer getName] -adjustment 1.0
  }
  puts "timing_eco: notch $notch_x $notch_y to $xmax $ymax closed to the global route"
}

# Give the top layer its tracks over macros
# The global router gives the highest layer of its range no capacity over
# a macro whose obstructions reach the layer below, so the range takes one
# more layer at no capacity, as the level's own global route did.
set macros 0
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
set above [$tech findRoutingLayer [expr {$max_layer + 1}]]
set min_name [[$tech findRoutingLayer $min_layer] getName]
set max_name [[$tech findRoutingLayer $max_layer] getName]
if {$macros && $above ne "NULL"} {
  set_routing_layers -signal $min_name-[$above getName]
  set_global_routing_layer_adjustment [$above getName] 1.0
}

global_route -start_incremental

# Edits of the level's own, such as the clock tree's, ahead of the repair
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
}

if {[env_var_exists_and_non_empty ECO_PRE_TCL]} {
  source $::env(ECO_PRE_TCL)
}

# ECO_REPAIR=0 leaves out every repair below, for a round that only routes
# again what its hooks changed
set eco_repair [expr {![env_var_exists_and_non_empty ECO_REPAIR] || $::env(ECO_REPAIR)}]

# Repair slew and capacitance
# ECO_DESIGN_MARGIN (percent) leaves room for the reroute, which moved one
# tile net from under the limit to 306 fF against 300 (run R13).
set design_margin [expr {[env_var_exists_and_non_empty ECO_DESIGN_MARGIN] ? $::env(ECO_DESIGN_MARGIN) : 0}]
if {$eco_repair} {
  repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
}

# Cut the detoured routes by length
# Every other net is held, so that the bound reaches only these routes.
if {$eco_repair && [llength $detoured]} {
  # A net that an earlier edit merged away is no longer there
  foreach name $signal_nets {
    set net [$eco_block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
  foreach name $detoured {
    set net [$eco_block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
  repair_design -max_wire_length $max_wire -verbose
  foreach name $signal_nets {
    set net [$eco_block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
}

# Repair the failing paths only
# Pin swaps, cloning and buffer removal are left out because each reroutes
# nets beyond the path (1,522 nets and setup from -1.34 to -2.29 ns on the
# tile, run R10).
if {$eco_repair} {
  # ECO_SKIP_BUFFERING=1 leaves out the repair's own buffering, which builds
  # its trees from the incremental global route and stopped where that
  # route reached one of a net's four pins (RSZ-0074, run R18).
  set skip_buffering [expr {[env_var_exists_and_non_empty ECO_SKIP_BUFFERING] && $::env(ECO_SKIP_BUFFERING)}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose \
    {*}[expr {$skip_buffering ? "-skip_buffering" : ""}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

if {[env_var_exists_and_non_empty ECO_POST_TCL]} {
  source $::env(ECO_POST_TCL)
}

# Place the new and resized cells among the locked rest
source $::env(FLOW_DIR)/common/eco/legalize.tcl
set yield_slack [expr {[env_var_exists_and_non_empty ECO_YIELD_SLACK] ? $::env(ECO_YIELD_SLACK) : ""}]
set max_move [expr {[env_var_exists_and_non_empty ECO_MAX_MOVE] ? $::env(ECO_MAX_MOVE) : 0}]
legalize_changes $::eco_cells $yield_slack $max_move timing_eco
check_placement

# Remove the wires of nets whose pins changed or moved
lassign [eco_snapshot] cells_after nets_after
set touched {}
set resized 0
dict for {name pins} $nets_after {
  if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name cell} $cells_after {
  if {[dict exists $::eco_cells $name] && [lindex [dict get $::eco_cells $name] 0] ne [lindex $cell 0]} {
    incr resized
  }
}
set destroyed 0
foreach name $touched {
  set net [$eco_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "timing_eco: $resized cells resized, [llength $touched] nets changed, $destroyed wires removed"

global_route -end_incremental -allow_congestion
if {$macros && $above ne "NULL"} {
  set_routing_layers -signal $min_name-$max_name
}

# Route the changed nets among the routes that stand
# Should the router stop on a wire that it cannot read (DRT-1010), the
# error names the net: its wire is removed too, and the router runs again,
# up to five times.
set arguments [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1]
proc eco_detailed_route {arguments} {
  set log $::env(LOG_DIR)/$::env(ECO_NAME).log
  for {set round 1} {$round <= 5} {incr round} {
    set start [file size $log]
    if {![catch {detailed_route {*}$arguments} message]} {
      return
    }
    set channel [open $log r]
    seek $channel $start
    set text [read $channel]
    close $channel
    set removed 0
    foreach {match name} [regexp -all -inline -- {DRT-1010\] [^\n]* on net (\S+)} $text] {
      set net [$::eco_block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    if {$removed == 0} {
      error "timing_eco: detailed_route failed: $message"
    }
    puts "timing_eco: detailed_route stopped on wires it could not read, $removed removed, round $round"
  }
  error "timing_eco: detailed_route still failed after five rounds"
}
eco_detailed_route $arguments

# Report antennas for the next stage
# repair_antennas after this session's incremental global route had its
# guides refused as congested (DRT-0352) at both levels, which lost the
# session's work. route_eco.tcl repairs them in a session of its own.
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_antennas.log
if {![design_is_routed]} {
  error "timing_eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
puts "timing_eco: wrote $::env(ECO_NAME).odb"

# Measure the slack after the repair
eco_extract after $::env(ECO_NAME).odb
eco_report "after the repair"
