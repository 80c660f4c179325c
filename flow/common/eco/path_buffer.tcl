# Buffer the weak drivers on the paths that miss setup
#
# Sourced by a timing repair round (ECO_PRE_TCL), on the routed database
# with its extracted parasitics loaded. The repair's own buffering cannot
# act there: with the routed nets it finds no estimated parasitics
# (EST-0027), every buffering move fails (RSZ-0075), and the library has
# one size only of nand3, nand3b, nand4, o21ai, a22oi, a221oi, xor2 and
# xnor2, so a resize has nothing to choose (tile run R13: three rounds
# resized 5 cells and left -0.442 ns). Each stage of a missing path whose
# own delay is over ECO_PATH_DELAY ns with an output slew over
# ECO_PATH_SLEW ns is a weak driver on a heavy net: a buffer is put beside
# it to drive the net, or a buffer in the path is made one size larger.
# The round then places, routes and extracts as usual, so its result is
# judged on the new routes.
#
# ECO_PATH_SLACK (ns) counts a path as missing below this slack.
# ECO_PATH_DRY=1 only lists what would change.

set path_slack [expr {[env_var_exists_and_non_empty ECO_PATH_SLACK] ? $::env(ECO_PATH_SLACK) : 0.0}]
set path_delay [expr {[env_var_exists_and_non_empty ECO_PATH_DELAY] ? $::env(ECO_PATH_DELAY) : 0.25}]
set path_slew [expr {[env_var_exists_and_non_empty ECO_PATH_SLEW] ? $::env(ECO_PATH_SLEW) : 0.20}]
set path_dry [expr {[env_var_exists_and_non_empty ECO_PATH_DRY] && $::env(ECO_PATH_DRY)}]

proc path_buffer_bigger {master} {
  switch -- $master {
    sg13g2_buf_1 { return sg13g2_buf_4 }
    sg13g2_buf_2 { return sg13g2_buf_4 }
    sg13g2_buf_4 { return sg13g2_buf_8 }
    default { return {} }
  }
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $path_slack]
puts "path_buffer: [llength $ends] endpoints below $path_slack ns"
if {[llength $ends] == 0} {
  puts "path_buffer: no path to mend"
}

set seen [dict create]
set edits {}
foreach end $ends {
  set previous {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set slew [get_property $pin slew_max]
    set stage_delay [expr {$previous eq {} ? 0.0 : $arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    set master [get_property $cell ref_name]
    if {[string match *df* $master] || [string match *gcp* $master] || [string match *dl* $master]} continue
    if {$stage_delay <= $path_delay || $slew <= $path_slew} continue
    dict set seen $name 1
    set bigger [path_buffer_bigger $master]
    if {[string match sg13g2_buf_* $master]} {
      if {$bigger eq {}} continue
      lappend edits [list resize $name $master $bigger $stage_delay $slew]
    } else {
      lappend edits [list buffer $name $master [get_full_name [get_nets -of_objects $pin]] $stage_delay $slew]
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resized 0
set buffered 0
foreach edit $edits {
  lassign $edit kind name master what delay slew
  puts [format "path_buffer: %s %s (%s) delay %.3f ns slew %.3f ns %s" $kind $name $master $delay $slew $what]
  if {$path_dry} continue
  if {$kind eq "resize"} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$what] 0]
    incr resized
  } else {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $what \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_path_buf -net_name eco_path
    incr buffered
  }
}
puts "path_buffer: $buffered drivers buffered, $resized buffers resized"
