# htf_tile floorplan hook

source $::env(FLOW_DIR)/common/scan_replace.tcl

# Read the constraints again on the scan flops
# scan_replace puts a new instance in place of each flop, and the exceptions
# that named the old ones come out empty in the floorplan's SDC (run R18:
# the multicycle paths into selection were lost for every later stage).
read_sdc $::env(FLOW_SDC_FILE)
