# nerite_htf edits ahead of the timing repair on the routed database
#
# Sourced once the incremental global route has started; the buffer chains
# are removed before it (timing_eco_early.tcl).

set block [ord::get_db_block]

source $::env(FLOW_DIR)/nerite_htf/eco/reroute_shorts.tcl

# Mark the nets of the removed buffer chains for the same route
set marked 0
if {[info exists ::eco_chain_nets]} {
  foreach name $::eco_chain_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
        incr marked
        break
      }
    }
  }
}
puts "timing_eco_pre: $marked nets of the removed chains marked for the global route"

# Then buffer the weak drivers on the paths that still miss
source $::env(FLOW_DIR)/common/eco/path_buffer.tcl

# And, with ECO_REPEAT=1, put repeaters on the long wires of those paths
if {[env_var_exists_and_non_empty ECO_REPEAT] && $::env(ECO_REPEAT)} {
  source $::env(FLOW_DIR)/common/eco/path_repeater.tcl
}
