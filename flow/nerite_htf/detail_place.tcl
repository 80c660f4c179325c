# nerite_htf detailed placement hook

# The flow's detailed placement reads the platform's wire values again
# after its own hooks; the top's estimate is put back (set_rc.tcl) before
# the repair that follows.
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/common/detail_place.tcl
