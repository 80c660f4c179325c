#!/usr/bin/env tclsh
# Flat timing across the tile boundary

package require json

set here [file dirname [file normalize [info script]]]
set out [file normalize $::env(OUT)]
file mkdir $out
set modes {func shift}
set corners {slow fast}
set failures {}

# Return a setting from the environment, or an empty string
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Stop on an input that cannot be read
proc need_file {name} {
  set path [setting $name]
  if {$path eq "" || ![file readable $path]} {
    puts "flat_timing: FAIL  $name is not a readable file ([expr {$path eq "" ? "unset" : $path}])"
    puts "flat_timing: FAIL, the check cannot run"
    exit 1
  }
  return [file normalize $path]
}

# Run commands side by side, at most two at a time, and echo their progress
proc run_side_by_side {jobs} {
  set ::running 0
  set failed {}
  while {[llength $jobs] || $::running} {
    while {[llength $jobs] && $::running < 2} {
      set jobs [lassign $jobs job]
      lassign $job name command log environment
      foreach {key value} $environment {
        set ::env($key) $value
      }
      set channel [open "|$command 2>@1" r]
      fconfigure $channel -blocking 0 -buffering line
      set ::session_logs($channel) [open $log w]
      set ::session_names($channel) $name
      fileevent $channel readable [list collect $channel]
      incr ::running
      puts "flat_timing: $name started"
    }
    vwait ::running
    lappend failed {*}$::ended
    set ::ended {}
  }
  return $failed
}
set ended {}

# Copy a session's output to its log and print its progress lines
proc collect {channel} {
  while {[gets $channel line] >= 0} {
    puts $::session_logs($channel) $line
    if {[string match "flat_timing:*" $line] || [string match "Error*" $line]} {
      puts $line
    }
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    if {[catch {close $channel} message]} {
      puts "flat_timing: $::session_names($channel) ended with an error, see its log"
      lappend ::ended $::session_names($channel)
    }
    close $::session_logs($channel)
    incr ::running -1
  }
}

# Check the libraries and constraints of every session
foreach corner $corners {
  set names [setting LIBS_[string toupper $corner]]
  if {![llength $names]} {
    puts "flat_timing: FAIL  LIBS_[string toupper $corner] is unset"
    exit 1
  }
  foreach library $names {
    if {![file readable $library]} {
      puts "flat_timing: FAIL  cannot read the library $library"
      exit 1
    }
  }
  set libraries($corner) $names
}
# A mode's constraints may be several files, read in order (the functional
# mode holds scan_en low in a file of its own, as sign-off reads it)
proc need_files {name} {
  set paths [setting $name]
  if {![llength $paths]} {
    need_file $name
  }
  set found {}
  foreach path $paths {
    if {![file readable $path]} {
      puts "flat_timing: FAIL  $name names $path, which is not a readable file"
      puts "flat_timing: FAIL, the check cannot run"
      exit 1
    }
    lappend found [file normalize $path]
  }
  return $found
}
foreach mode $modes {
  set sdc($mode) [need_files SDC_[string toupper $mode]]
}

# Write netlists and estimated parasitics from unrouted databases
# Before routing there is no extraction, so every figure of such a run is
# an estimate and is marked as one.
if {[setting TOP_ODB] ne "" || [setting TILE_ODB] ne ""} {
  set parasitics estimated
  set top_odb [need_file TOP_ODB]
  set tile_odb [need_file TILE_ODB]
  set rc_script [need_file RC_SCRIPT]
  set jobs {}
  foreach level {top tile} odb [list $top_odb $tile_odb] {
    set environment [list ODB $odb RC_SCRIPT $rc_script NETLIST $out/$level.v SPEF $out/$level.spef \
      LIBS $libraries(slow)]
    lappend jobs [list "export $level" "openroad -no_init -no_splash -exit -threads 1 $here/export.tcl" \
      $out/export_$level.log $environment]
  }
  if {[llength [run_side_by_side $jobs]]} {
    puts "flat_timing: FAIL, the databases could not be exported"
    exit 1
  }
  set top_netlist $out/top.v
  set tile_netlist $out/tile.v
  foreach corner $corners {
    set top_spef($corner) $out/top.spef
    set tile_spef($corner) $out/tile.spef
  }
  set clocks ideal
  foreach level {top tile} {
    set channel [open $out/export_$level.log]
    set text [read $channel]
    close $channel
    if {![regexp {clock tree (built|none)} $text -> tree]} {
      puts "flat_timing: FAIL  the export of the $level does not say whether its clock tree is built"
      exit 1
    }
    set built($level) [expr {$tree eq "built"}]
  }
  if {$built(top) && $built(tile)} {
    set clocks propagated
  } elseif {$built(top) || $built(tile)} {
    puts "flat_timing: FAIL  only one level has a clock tree"
    exit 1
  }
} else {
  set parasitics extracted
  set clocks propagated
  set top_netlist [need_file TOP_NETLIST]
  set tile_netlist [need_file TILE_NETLIST]
  foreach corner $corners {
    set top_spef($corner) [need_file TOP_SPEF_[string toupper $corner]]
    set tile_spef($corner) [need_file TILE_SPEF_[string toupper $corner]]
  }
}
puts "flat_timing: $parasitics parasitics, clocks $clocks"

# Time every mode and corner
set jobs {}
foreach mode $modes {
  foreach corner $corners {
    set environment [list FLAT_MODE $mode FLAT_CORNER $corner LIBS $libraries($corner) \
      TOP_NETLIST $top_netlist TILE_NETLIST $tile_netlist TOP_SPEF $top_spef($corner) TILE_SPEF $tile_spef($corner) \
      SDC $sdc($mode) CLOCKS $clocks PARASITICS $parasitics \
      REPORT $out/${mode}_$corner.rpt RESULT $out/${mode}_$corner.result]
    file delete $out/${mode}_$corner.result
    lappend jobs [list "$mode $corner" "sta -no_init -no_splash -exit $here/session.tcl" $out/${mode}_$corner.log $environment]
  }
}
foreach name [run_side_by_side $jobs] {
  lappend failures "$name did not complete"
}

# Read the abstract-based figures of the top's own sign-off run
set abstract {}
set report [setting TOP_SIGNOFF_REPORT]
if {$report ne "" && [file readable $report]} {
  set channel [open $report]
  set abstract [dict get [json::json2dict [read $channel]] figures]
  close $channel
}
set tile_alone {}
set report [setting TILE_SIGNOFF_REPORT]
if {$report ne "" && [file readable $report]} {
  set channel [open $report]
  set tile_alone [dict get [json::json2dict [read $channel]] figures]
  close $channel
}

# Return the first figure whose name matches a pattern, or n/a
# The sign-off command names its figures after whole corner names
# (setup_slack_func_slow_1p08V_125C_ns).
proc figure {figures pattern} {
  foreach name [lsort [dict keys $figures $pattern]] {
    if {[dict get $figures $name] ne ""} {
      return [format %.3f [dict get $figures $name]]
    }
  }
  return n/a
}

# Print the figures and judge them
set estimate [expr {$parasitics eq "estimated" ? " (estimate)" : ""}]
puts ""
puts "Flat timing, $parasitics parasitics, clocks $clocks, slack in ns"
puts [format "%-6s %-5s %8s %10s %8s %10s | %-17s %-17s %-17s | %-13s %-13s %-15s" \
  mode corner WNS TNS WHS THS "tile>tile su/ho" "tile>top su/ho" "top>tile su/ho" \
  "abstract su/ho" "tile su/ho" "skew tt/tT/Tt"]
foreach mode $modes {
  foreach corner $corners {
    set file $out/${mode}_$corner.result
    if {![file readable $file]} {
      puts [format "%-6s %-5s %s" $mode $corner "no figures, see ${mode}_$corner.log"]
      continue
    }
    set channel [open $file]
    set result [concat {*}[split [string trim [read $channel]] "\n"]]
    close $channel
    set row [format "%-6s %-5s %8s %10s %8s %10s |" $mode $corner [figure $result wns] [figure $result tns] \
      [figure $result whs] [figure $result ths]]
    foreach class {tile_tile tile_top top_tile} {
      append row [format " %-17s" "[figure $result setup_${class}_worst]/[figure $result hold_${class}_worst]"]
    }
    append row " |"
    append row [format " %-13s" "[figure $abstract setup_slack_${mode}_${corner}*_ns]/[figure $abstract hold_slack_${mode}_${corner}*_ns]"]
    append row [format " %-13s" "[figure $result setup_inside_tile]/[figure $result hold_inside_tile]"]
    append row [format " %-15s" "[figure $result tile_tile_skew]/[figure $result tile_top_skew]/[figure $result top_tile_skew]"]
    puts $row

    # Judge every slack, the boundary classes included
    foreach key {wns whs setup_tile_tile_worst setup_tile_top_worst setup_top_tile_worst
                 hold_tile_tile_worst hold_tile_top_worst hold_top_tile_worst} {
      set value [dict get $result $key]
      if {$value eq ""} {
        if {[string match *_worst $key]} {
          lappend failures "$mode $corner: no path in $key"
        }
      } elseif {$value < 0} {
        lappend failures "$mode $corner: $key $value ns"
      }
    }
    if {[dict get $result unannotated] > 0} {
      lappend failures "$mode $corner: [dict get $result unannotated] loaded nets without parasitics"
    }
  }
}
puts ""
if {[dict size $tile_alone]} {
  puts "flat_timing: tile alone, worst setup [figure $tile_alone setup_slack_ns] ns and hold [figure $tile_alone hold_slack_ns] ns"
}
if {![dict size $abstract]} {
  puts "flat_timing: note  no sign-off report of the top, so no abstract-based figures to compare"
}
foreach failure $failures {
  puts "flat_timing: FAIL  $failure"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL$estimate, [llength $failures] findings"
  exit 1
}
puts "flat_timing: PASS$estimate"
