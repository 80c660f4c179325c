# htf_tile: route the shorts' nets again

# Take the nets of the last route's violations off their routes
source $::env(FLOW_DIR)/nerite_htf/eco/reroute_shorts.tcl

# Route their clock nets at the default width and spacing
# A trunk net of the cluster's batch-0 clock, one sg13g2_buf_16 driving two,
# crosses selection's rows on Metal2 under the tree's non-default rule. With
# that rule it kept a short or two spacing violations at the pins of the
# cells below it through every reroute (run R25), so it loses the rule.
set cleared 0
foreach name $short_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  puts "reroute_shorts: [$net getName] routed without its non-default rule"
  incr cleared
}
puts "reroute_shorts: $cleared clock nets cleared of their non-default rule"
