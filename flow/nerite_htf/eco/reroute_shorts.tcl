# nerite_htf: route again the nets of the last route's shorts
#
# Sourced once the incremental global route has started, by the timing
# repair round (timing_eco_pre.tcl) and by the round that only routes
# (ECO_REPAIR=0).

set block [ord::get_db_block]

# Route again the nets of the last route's shorts
# The route repair left 20 Metal5 shorts where top nets in the channel
# above tile 3 cross the tile's first VSS strap, on guides that took
# Metal4 over the tile's edge, where the floorplan blocks it (run R14).
# Each such net loses its wire and is marked for the incremental global
# route (a driver pin is disconnected and connected again), so that it
# gets new guides and a new route.
set shorts_report $::env(REPORTS_DIR)/[file rootname $::env(ECO_INPUT)]_drc.rpt
set rerouted 0
if {![file exists $shorts_report]} {
  error "timing_eco_pre: $shorts_report is missing"
}
set channel [open $shorts_report]
set short_nets {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name in {VDD VSS}} continue
    if {[lsearch -exact $short_nets $name] < 0} { lappend short_nets $name }
  }
}
close $channel
# ECO_REROUTE_NETS names the nets to route again instead, one side of
# each short, so that the other keeps its route
if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
  set short_nets $::env(ECO_REROUTE_NETS)
}
foreach name $short_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
  if {$net eq "NULL"} {
    error "timing_eco_pre: net $name of the shorts report is not in the design"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  incr rerouted
}
puts "timing_eco_pre: [llength $short_nets] nets of the last route's shorts to route again"
