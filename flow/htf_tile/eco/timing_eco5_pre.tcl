# htf_tile edits ahead of the fifth timing repair round: the edits of
# every round, the useful skew on the last two stages, then the weak
# drivers of the paths that still miss
source $::env(FLOW_DIR)/htf_tile/eco/timing_eco_pre.tcl
source $::env(FLOW_DIR)/htf_tile/eco/useful_skew.tcl
source $::env(FLOW_DIR)/common/eco/path_buffer.tcl
