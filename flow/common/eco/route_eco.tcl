# Route repair on the routed database (both levels)
#
# The flow's detailed route stops after a bounded number of iterations and
# leaves violations (runs R07, R08). This stage reads that routed database
# and runs the detailed router again on it: the routes stand, and its
# search-and-repair iterations work on the violations that remain. One
# round of antenna repair follows if the rerouting broke the rule again,
# then the filler cells, as the flow's own fill step places them. It writes
# 5_4_eco.odb, which the Makefile's finish stage takes as 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$arguments

if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "route_eco: wrote 5_4_eco.odb"
