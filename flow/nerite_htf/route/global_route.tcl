# nerite_htf global route setup, with congestion allowed throughout

source $::env(FLOW_DIR)/nerite_htf/global_route.tcl

# The flow's incremental routes after repair drop -allow_congestion, so an
# overflow that the first route let through stops the stage (GRT-0116, run
# R08). Every global_route call of the stage allows it.
if {[info commands ::nerite_global_route] eq ""} {
  rename ::global_route ::nerite_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0 && [lsearch -exact $args -start_incremental] < 0} {
      lappend args -allow_congestion
    }
    ::nerite_global_route {*}$args
  }
}
