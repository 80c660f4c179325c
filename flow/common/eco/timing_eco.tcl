# Timing repair on the routed database (both levels)
#
# The flow repairs timing at the tree and at the global route, on estimated
# wires. The routed wires came out longer, and sign-off found slew,
# capacitance, setup and hold misses on them (run R09). This stage reads the
# route repair's database, extracts its wires with the kit's OpenRCX rules,
# and repairs on those parasitics:
#
#   1. the level's own edits before the repair (ECO_PRE_TCL), if given;
#   2. repair_design for slew and capacitance, then repair_timing for setup
#      and for hold;
#   3. the level's own edits after the repair (ECO_POST_TCL), if given;
#   4. detailed placement of the new and resized cells only: every other
#      cell is locked meanwhile;
#   5. the wires of every net whose pins changed or moved are removed, the
#      global route is brought up to date for them, and the detailed router
#      routes them among the routes that stand;
#   6. the antenna report, the filler cells,
#      and a second extraction that reports the slack after the repair.
#
# It reads ECO_INPUT (5_4_eco.odb) and writes ECO_NAME.odb (5_5_timing_eco),
# which the finish stage takes as 5_route.odb. A second round reads the
# first one's result, whose new nets it then sees extracted.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_INPUT and ECO_NAME let a second round start from the first one's result
if {![env_var_exists_and_non_empty ECO_INPUT]} { set ::env(ECO_INPUT) 5_4_eco.odb }
if {![env_var_exists_and_non_empty ECO_NAME]} { set ::env(ECO_NAME) 5_5_timing_eco }
load_design $::env(ECO_INPUT) 5_1_grt.sdc
# The level's own fix-ups after loading (ECO_LOAD_TCL), in every session
if {[env_var_exists_and_non_empty ECO_LOAD_TCL]} {
  source $::env(ECO_LOAD_TCL)
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

set ::eco_block [ord::get_db_block]
set ::eco_spef $::env(RESULTS_DIR)/$::env(ECO_NAME)

# Extraction runs in a session of its own (extract.tcl), which leaves this
# session's wires as the router wrote them.
proc eco_extract {name database} {
  set spef $::eco_spef.$name
  set ::env(ECO_EXTRACT_DB) $database
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/common/eco/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef.slow.spef
  read_spef -corner fast $spef.fast.spef
}

proc eco_report {label} {
  puts "timing_eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  # sta::max_fanout_violation_count crashes in this OpenROAD (signal 11 in
  # CheckFanouts), so the fanout count is left to sign-off.
  puts "timing_eco: $label: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints missed;\
    [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# Cells and the pins of every signal net before the edits
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

eco_extract before $::env(ECO_INPUT)
eco_report "before the repair"

remove_fillers
lassign [eco_snapshot] ::eco_cells ::eco_nets

global_route -start_incremental

if {[env_var_exists_and_non_empty ECO_PRE_TCL]} {
  source $::env(ECO_PRE_TCL)
}

repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

if {[env_var_exists_and_non_empty ECO_POST_TCL]} {
  source $::env(ECO_POST_TCL)
}

# Place the new and resized cells among the locked rest
set locked {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_cells $name]} continue
  if {[lindex [dict get $::eco_cells $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net whose pins changed, or whose cells are new,
# resized or moved, so that the router routes it again
set touched [dict create]
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
lassign [eco_snapshot] cells_after nets_after
dict for {name pins} $nets_after {
  if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "timing_eco: [dict size $touched] nets changed, $destroyed wires removed"

global_route -end_incremental -allow_congestion

set arguments [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1]

# Should the router stop on a wire that it cannot read (DRT-1010, as it did
# on wires that OpenRCX had rewritten), the error names the net: its wire is
# removed too, and the router runs again, up to five times.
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
    puts "timing_eco: detailed_route stopped on wires it could not read; $removed removed, round $round"
  }
  error "timing_eco: detailed_route still failed after five rounds"
}
eco_detailed_route $arguments
# No antenna round here: after the incremental global route of this
# session, the router refused the guides of repair_antennas as congested
# (DRT-0352) at both levels, and the round's work was lost. Antenna
# violations are reported, and left to sign-off's antenna check or to a
# route repair in a session of its own.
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

eco_extract after $::env(ECO_NAME).odb
eco_report "after the repair"
