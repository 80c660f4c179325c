# Timing view and abstract of a level

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(ABSTRACT_CORNER)
set stem $::env(ABSTRACT_SOURCE)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

# Return the text of a file
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Return one antenna area of a pin, zero if it has none
proc area_of {areas key kind} {
  if {[dict exists $areas $key $kind]} {
    return [dict get $areas $key $kind]
  }
  return 0.0
}

# Write text to a file
proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Write the view constraints without boundary drivers
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock port's too, and the parent's own drivers and tree then
# count it again.
set constraints ""
foreach sdc $::env(ABSTRACT_SDC) {
  append constraints [read_text $sdc] "\n"
}
set dropped [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $constraints "" constraints]
write_text $results/${design}_view.sdc $constraints
puts "abstract: $dropped set_driving_cell lines left out of ${design}_view.sdc"

# Load the design at one corner
# Each view is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output.
set ::clock_tree_built 1
load_design $stem.odb ${design}_view.sdc
set_propagated_clock [all_clocks]

# Scale the extracted capacitance to the corner
# Sign-off times the slow corner at maximum RC and the fast corner at
# minimum RC, which it takes as 1.12 and 0.88 times the nominal capacitance.
set spef $results/$stem.spef
if {[file exists $spef]} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set corner_spef $results/${stem}_$corner.spef
  set source [open $spef]
  set target [open $corner_spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "abstract: $spef has no *C_UNIT 1 PF line to scale"
  }
  read_spef $corner_spef
  puts "abstract: capacitance of $stem.spef times $scale in [file tail $corner_spef]"
} else {
  estimate_parasitics -placement
}

# Write the view under a library named after its corner
# OpenSTA keeps only the first of two libraries with one name.
set_clock_latency -source 0 [all_clocks]
set view $results/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $view
puts "abstract: wrote $view from $stem"
if {$corner ne "slow"} {
  exit
}

# Write the abstract
set lef $results/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set text [read_text $lef]

# Collect the antenna areas of every library pin
set libraries $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend libraries {*}$::env(ADDITIONAL_LEFS)
}
set areas [dict create]
foreach library $libraries {
  set master ""
  set pin ""
  foreach line [split [read_text $library] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      dict set areas $master/$pin $kind [expr {[area_of $areas $master/$pin $kind] + $value}]
    }
  }
}

# Sum the areas of the cells on each signal pin's net
# The abstract carries no antenna areas, so a parent's antenna check would
# skip the nets that end on this block's pins.
set pin_areas [dict create]
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      set gate [expr {$gate + [area_of $areas $key GATE]}]
      set diff [expr {$diff + [area_of $areas $key DIFF]}]
    }
  }
  if {$gate == 0.0 && $diff == 0.0} {
    lappend bare [$bterm getName]
    continue
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# Add the areas after each pin's USE statement
set lines {}
set pin ""
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    continue
  }
  if {[regexp {^    USE SIGNAL ;$} $line] && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$diff > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
      lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
  }
}
set text [join $lines "\n"]
puts "abstract: antenna areas on [dict size $pin_areas] signal pins, none on [llength $bare] ([join [lrange $bare 0 4] {, }])"

# Free the layers left to the parent
# The tile routes its signals below Metal5, which holds only its straps, and
# they are pins of the abstract already. TopMetal2 above the top is the
# chip's. Without this the parent could not route across the block there.
if {[info exists ::env(ABSTRACT_OPEN_LAYER)]} {
  foreach layer $::env(ABSTRACT_OPEN_LAYER) {
    set pattern "\n    LAYER $layer ;\n     RECT \[^;\]* ;"
    set count [regsub -all $pattern $text "" text]
    if {$count != 1} {
      error "abstract: expected one $layer obstruction in $lef, found $count"
    }
    puts "abstract: $layer left open in $lef"
  }
}

# Cut the notch out of the obstructions
# write_abstract_lef covers the bounding box on every layer, and the
# chip's link serializer sits in the notch of an L-shaped level.
set outline $::env(DIE_AREA)
if {[llength $outline] > 4} {
  set heights [lsort -real -unique [lmap {x y} $outline {set y}]]
  set slabs {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach {x1 y1} $outline {x2 y2} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -real $crossings] {
      append slabs "     RECT  $left $bottom $right $top ;\n"
    }
  }
  regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
  set box [string map {. \\.} "     RECT  0 0 $width $height ;"]
  set count [regsub -all -- $box $text [string trimright $slabs "\n"] text]
  if {$count == 0} {
    error "abstract: no bounding-box obstruction to cut in $lef"
  }
  puts "abstract: notch cut out of $count obstructions in $lef"
}
write_text $lef $text
