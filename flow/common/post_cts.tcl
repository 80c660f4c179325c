# Clock tree hook

# Read the constraints again now that the tree is built
# The port budgets count from the mean arrival at the registers, which
# exists only after the tree, so the SDC is sourced again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/place_timing.tcl
report_place_timing tree

# Split the leaves whose registers lie far apart
# The tree builder put one or two registers of a small gated clock into a
# leaf with registers at the far end of the tile (cand_clk, 8 sinks over
# 1,016 um; halo_clk, 6 sinks over 1,096 um), and sign-off read 372 ps of
# clock slew there (run R11). Sinks are grouped within CTS_LEAF_SPAN um,
# and each group beyond that distance from the driver gets a buffer of its
# own.
if {[info exists ::env(CTS_LEAF_SPAN)]} {
  set span [expr {$::env(CTS_LEAF_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    dict lappend leaves [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $pin
  }
  set split 0
  dict for {name pins} $leaves {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set sinks {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set groups {}
    foreach sink [lsort -real -index 0 $sinks] {
      lassign $sink distance x y pin
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
          lset groups $index [list $seed_x $seed_y [concat $members [list [list $x $y $pin]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list [list $x $y $pin]]]
      }
    }
    # Keep the nearest group on the driver only if it lies within reach
    set first [lindex $groups 0]
    if {abs([lindex $first 0] - $driver_x) + abs([lindex $first 1] - $driver_y) <= $span} {
      set groups [lrange $groups 1 end]
    }
    if {[llength $groups] == 0} continue
    foreach group $groups {
      set members [lindex $group 2]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      set count [llength $members]
      set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $members 0 2]] \
        -load_pins [lmap member $members {lindex $member 2}] -location $location \
        -buffer_name clock_leaf_buffer -net_name clock_leaf
      puts "post_cts: $name, $count of [llength $pins] sinks moved to a buffer at $location"
      incr split
    }
  }
  puts "post_cts: $split far sink groups split from their leaves"
  estimate_parasitics -placement
}

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/clock_latency_tree.rpt

# Repair setup and hold at both corners
repair_timing_helper

# Legalize what repair added or resized
detailed_placement
check_placement -verbose
global_connect
report_place_timing cts
