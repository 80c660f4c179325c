#!/usr/bin/env tclsh
# Tile views read back at the top

set here [file dirname [file normalize [info script]]]
set flat_session [file join [file dirname $here] flat_timing session.tcl]
set out [file normalize $::env(OUT)]
set handoff [file normalize $::env(HANDOFF)]
file mkdir $out

# The views leave out the tile's internal wiring beyond its first and last
# cells and interpolate their tables, so a boundary slack may differ from
# the flat figure by up to this much.
set margin 0.05

# Check the inputs
set top $handoff/nerite_htf
set tile $handoff/htf_tile
set top_def [file normalize $::env(TOP_DEF)]
foreach path [list $top/6_final.v $top_def $tile/6_final.v $tile/htf_tile.lef {*}$::env(SDC_FUNC) \
    {*}[lmap corner {slow fast} {list $top/6_final_$corner.spef $tile/6_final_$corner.spef $tile/htf_tile_$corner.lib}]] {
  foreach file $path {
    if {![file readable $file]} {
      puts "readback: FAIL  cannot read $file"
      exit 1
    }
  }
}

# Write the constraints as one file
set sdc $out/func.sdc
set channel [open $sdc w]
foreach file $::env(SDC_FUNC) {
  set source [open $file]
  puts $channel [read $source]
  close $source
}
close $channel

# Run one session and echo its progress lines
proc run {name command log} {
  puts "readback: $name started"
  set channel [open "|$command 2>@1" r]
  set output [open $log w]
  while {[gets $channel line] >= 0} {
    puts $output $line
    if {[regexp {^(flat_timing|view_timing|view_place):} $line] || [string match "Error*" $line]} {
      puts $line
    }
  }
  close $output
  if {[catch {close $channel}]} {
    puts "readback: $name ended with an error, see $log"
    return 0
  }
  return 1
}

# Place the top with the tile's abstract
set failures {}
set ::env(HANDOFF) $handoff
set ::env(TOP_DEF) $top_def
if {![run "placement" "openroad -no_init -no_splash -exit -threads 2 $here/view_place.tcl" $out/view_place.log]} {
  lappend failures "the top's placement does not read against the tile's abstract"
}

# Time each corner flat and against the views, one after the other
foreach corner {slow fast} {
  set ::env(LIBS) $::env(LIBS_[string toupper $corner])
  set ::env(SDC) $sdc
  set ::env(FLAT_MODE) func
  set ::env(FLAT_CORNER) $corner
  set ::env(TOP_NETLIST) $top/6_final.v
  set ::env(TILE_NETLIST) $tile/6_final.v
  set ::env(TOP_SPEF) $top/6_final_$corner.spef
  set ::env(TILE_SPEF) $tile/6_final_$corner.spef
  set ::env(CLOCKS) propagated
  set ::env(PARASITICS) extracted
  set ::env(REPORT) $out/flat_$corner.rpt
  set ::env(RESULT) $out/flat_$corner.result
  if {![run "flat $corner" "sta -no_init -no_splash -exit $flat_session" $out/flat_$corner.log]} {
    lappend failures "flat timing at $corner did not complete"
  }

  set ::env(VIEW_CORNER) $corner
  set ::env(RESULT) $out/view_$corner.result
  if {![run "views $corner" "sta -no_init -no_splash -exit $here/view_session.tcl" $out/view_$corner.log]} {
    lappend failures "timing against the views at $corner did not complete"
  }
}

# Return the figures of a session
proc figures {path} {
  if {![file readable $path]} {
    return {}
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [concat {*}[split [string trim $text] "\n"]]
}

# Compare the worst slack of every class
set rows {}
foreach corner {slow fast} check {setup hold} {
  set flat [figures $out/flat_$corner.result]
  set view [figures $out/view_$corner.result]
  if {![dict size $flat] || ![dict size $view]} {
    continue
  }
  foreach class {tile_tile tile_top top_tile} {
    set key ${check}_${class}_worst
    set flat_slack [dict get $flat $key]
    set view_slack [dict get $view $key]
    if {$flat_slack eq "" || $view_slack eq ""} {
      lappend failures "$corner $check $class: no path ([expr {$flat_slack eq "" ? "flat" : "views"}])"
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    set verdict [expr {abs($difference) <= $margin ? "ok" : "over"}]
    if {$verdict eq "over"} {
      lappend failures [format "%s %s %s: views %.3f ns, flat %.3f ns" $corner $check $class $view_slack $flat_slack]
    }
    lappend rows [list $corner $check $class $flat_slack $view_slack $difference $verdict]
  }
}

# Print the comparison as text and reStructuredText
set text [format "%-5s %-6s %-10s %10s %10s %10s %s\n" corner check class flat views difference ""]
set rule "======  =====  =========  =========  =========  ==========  =======\n"
set rst "$rule[format "%-6s  %-5s  %-9s  %-9s  %-9s  %-10s  %s\n" Corner Check Paths Flat Views Difference Verdict]$rule"
foreach row $rows {
  lassign $row corner check class flat_slack view_slack difference verdict
  append text [format "%-5s %-6s %-10s %10.3f %10.3f %+10.3f %s\n" $corner $check $class $flat_slack $view_slack $difference $verdict]
  append rst [format "%-6s  %-5s  %-9s  %9.3f  %9.3f  %+10.3f  %s\n" $corner $check [string map {_ >} $class] $flat_slack $view_slack $difference $verdict]
}
append rst $rule
foreach {name content} [list readback.txt $text readback.rst $rst] {
  set channel [open $out/$name w]
  puts -nonewline $channel $content
  close $channel
}
puts ""
puts "Worst boundary slack in ns, flat netlists against the tile's views, margin $margin ns"
puts -nonewline $text
foreach failure $failures {
  puts "readback: FAIL  $failure"
}
if {[llength $failures]} {
  puts "readback: FAIL, [llength $failures] findings"
  exit 1
}
puts "readback: PASS"
