# Pin placement procedures

# Return the bits of a port bus in index order, or the port itself
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name || [string match "$name\\\[*\\\]" $bterm_name]} {
      lappend bits $bterm_name
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lsort -dictionary $bits]
}

# Spread pins evenly along an edge that faces one side, between two
# coordinates, on the track grid. The edge lies at the coordinate "at", and
# each pin reaches 0.8 um into the die from it.
proc place_along {side layer names at from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  switch $side {
    west {set pitch 0.42; set across [expr {$at + 0.4}]; set size {0.8 0.3}}
    east {set pitch 0.42; set across [expr {$at - 0.4}]; set size {0.8 0.3}}
    south {set pitch 0.48; set across [expr {$at + 0.4}]; set size {0.3 0.8}}
    north {set pitch 0.48; set across [expr {$at - 0.4}]; set size {0.3 0.8}}
  }
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch + $pitch / 2.0}]
    if {$side in {west east}} {
      set location [list $across $along]
    } else {
      set location [list $along $across]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts "pins: [llength $names] on the $side-facing edge at $at um"
}
