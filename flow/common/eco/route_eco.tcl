# Route and antenna repair on a routed database

# ECO_INPUT and ECO_NAME let the stage follow the timing repair
source $::env(SCRIPTS_DIR)/load.tcl
if {![env_var_exists_and_non_empty ECO_INPUT]} { set ::env(ECO_INPUT) 5_2_route.odb }
if {![env_var_exists_and_non_empty ECO_NAME]} { set ::env(ECO_NAME) 5_4_eco }
load_design $::env(ECO_INPUT) 5_1_grt.sdc
if {[env_var_exists_and_non_empty ECO_LOAD_TCL]} {
  source $::env(ECO_LOAD_TCL)
}
set_propagated_clock [all_clocks]

# Clear the fillers so that diodes find room
remove_fillers

# Repair the violations that the last route left
set arguments [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$arguments

# Repair antennas, rerouting after each round
set rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 1}]
for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
  puts "route_eco: antenna round $round"
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_antennas.log
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
puts "route_eco: wrote $::env(ECO_NAME).odb"
