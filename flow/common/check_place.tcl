# Placed design check

set odb_file $::env(ODB)
set sdc $::env(SDC_FILE)
set failures 0

# Report one result and count a failure
proc result {ok message} {
  if {$ok} {
    puts "check_place: pass  $message"
  } else {
    puts "check_place: FAIL  $message"
    incr ::failures
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
puts "check_place: [$block getName] from $odb_file with [file tail $sdc]"

# Count object queries that match nothing while the constraints are read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Check the mode's constraints
read_sdc $sdc
result [expr {![llength $::unmatched]}] "every object query matches ([llength $::unmatched] empty: [lrange $::unmatched 0 4])"
set report [file join [file dirname $odb_file] check_setup_[file rootname [file tail $sdc]].rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*$}]
close $channel
result [expr {![llength $lines]}] "check_setup clean ([llength $lines] lines in [file tail $report]: [lrange $lines 0 3])"

# Check that every macro is placed, fixed and inside the core, on the
# manufacturing grid and clear of the others
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {![llength $illegal]}] "[llength $macros] macros legal [lrange $illegal 0 4]"

# Check that every supply pin of every instance is on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $open_supplies]}] "supply pins connected ([llength $open_supplies] open: [lrange $open_supplies 0 4])"

# Check each supply net's grid
# Cells are not on their rows before legalization, so the grid is checked
# for fixed shapes and macros only. The check above covers every cell's pins.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set ok [expr {![catch {check_power_grid -floorplanning -net [$net getName]} message]}]
  result $ok "grid of [$net getName] [expr {$ok ? {} : $message}]"
}

if {$failures} {
  puts "check_place: FAILED, $failures checks"
  exit 1
}
puts "check_place: passed"
