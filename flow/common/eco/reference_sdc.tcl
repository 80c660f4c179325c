# The mode's constraints read again on the routed clock
#
# Run by the timing repair (timing_eco.tcl) in a session of its own, with
# ECO_ROUTED_SDC=1. The functional SDC refers its port delays to the
# register at the mean clock arrival (at_mean_arrival), and picks that
# register when it is read. The SDC written at the global route named the
# register then at the mean, which after the route stood 0.19 ns before the
# one sign-off picks (run R16). This session reads the routed database with
# the slow corner's parasitics from the repair's own extraction, reads the
# flow's SDC as sign-off does, with the tree built, and writes it out with
# the register that it picked, for the repair session to load.
#
# One corner only, as sign-off reads each corner in a session of its own;
# the fast corner's hold checks keep the slow corner's register.

foreach name {ECO_REFERENCE_DB ECO_REFERENCE_SPEF ECO_REFERENCE_OUT SDC_FILE SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "reference_sdc: $name is not set"
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_REFERENCE_DB)
if {[info exists ::env(ECO_LOAD_TCL)] && $::env(ECO_LOAD_TCL) ne ""} {
  source $::env(ECO_LOAD_TCL)
}
read_spef $::env(ECO_REFERENCE_SPEF)

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The register picked for each clock, and its arrival
set picked 0
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "reference_sdc: $key"
  incr picked
}
if {$picked == 0} {
  error "reference_sdc: the SDC picked no reference register"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "reference_sdc: mean arrival of $name [format %.3f [mean_clock_arrival $name]] ns"
}

write_sdc -no_timestamp $::env(ECO_REFERENCE_OUT)
puts "reference_sdc: wrote $::env(ECO_REFERENCE_OUT)"
