# Detailed placement hook

# Connect the supplies of cells that repair added
global_connect

source $::env(FLOW_DIR)/common/place_timing.tcl
report_place_timing detail

# Repair setup before the database is written
# The stock placement step repairs only slew, capacitance and fanout, so
# heavily loaded flops (slot registers, batch tokens) would otherwise stay
# at their smallest size until the clock tree step.
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
global_connect
report_place_timing repaired
