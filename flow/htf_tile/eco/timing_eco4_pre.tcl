# htf_tile edits ahead of the fourth timing repair round: the edits of
# every round, then the weak drivers of the paths that still miss
source $::env(FLOW_DIR)/htf_tile/eco/timing_eco_pre.tcl
source $::env(FLOW_DIR)/common/eco/path_buffer.tcl
