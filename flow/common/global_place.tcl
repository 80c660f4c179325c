# Global placement hook

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Connect the supplies of buffers that timing-driven placement added
global_connect

source $::env(FLOW_DIR)/common/place_timing.tcl
report_place_timing global
