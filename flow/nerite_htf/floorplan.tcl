# nerite_htf floorplan hook

source $::env(FLOW_DIR)/common/scan_replace.tcl
