# Floorplan and scan check

set level $::env(LEVEL)
set odb_file $::env(ODB)
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

# Report one result and count a failure
proc result {ok message} {
  if {$ok} {
    puts "check_floorplan: pass  $message"
  } else {
    puts "check_floorplan: FAIL  $message"
    incr ::failures
  }
}

# Return a variable's value from a level's flow settings
proc flow_setting {level name} {
  set channel [open $::project/flow/$level/config.mk]
  set value ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^export $name = (.*)\$" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $channel
  return $value
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $project/flow/common/outline.tcl
lassign [die_outline] xmin ymin xmax ymax notch_x notch_y
puts "check_floorplan: $level from $odb_file, die [expr {$xmax - $xmin}] x [expr {$ymax - $ymin}] um"

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization of the rows left beside the macros
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$level eq "htf_tile"} {
  result [expr {$utilization >= 50.0 && $utilization <= 62.0}] \
    [format "tile utilization %.1f%% (52%% at the floorplan, up to 62%% with repair buffers)" $utilization]
} else {
  result [expr {$utilization <= 40.0}] [format "top utilization of the rows %.1f%%" $utilization]
}

# Check that the notch holds no cell, pin or wire
if {$level eq "nerite_htf"} {
  set notch_w [expr {100.0 * ($xmax - $notch_x) / ($xmax - $xmin)}]
  set notch_h [expr {100.0 * ($ymax - $notch_y) / ($ymax - $ymin)}]
  result [expr {abs($notch_w - 40.0) <= 3.0 && abs($notch_h - 40.0) <= 3.0}] \
    [format "notch %.1f%% of the width and %.1f%% of the height" $notch_w $notch_h]
  set notch_xmin [expr {round($notch_x * $dbu)}]
  set notch_ymin [expr {round($notch_y * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_xmin && [$box yMax] > $notch_ymin} {
      lappend intruders [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] > $notch_xmin && [$box yMax] > $notch_ymin} {
          lappend intruders [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] > $notch_xmin && [$wire yMax] > $notch_ymin} {
          lappend intruders "[$net getName] wire"
        }
      }
    }
  }
  result [expr {![llength $intruders]}] "notch free of cells, pins and supply wires ([llength $intruders] found [lrange $intruders 0 4])"
}

# Check the tile column and its channels
if {$level eq "nerite_htf"} {
  set tiles [lsort -dictionary [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "htf_tile" ? [$inst getName] : [continue]}
  }]]
  result [expr {[llength $tiles] == 4}] "four tiles ([llength $tiles])"
  set column_x {}
  set previous_bottom ""
  set widest 0.0
  foreach name $tiles {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend column_x [$box xMin]
    result [expr {[$inst getOrient] eq "R0"}] "$name orientation [$inst getOrient]"
    if {$previous_bottom ne ""} {
      set gap [expr {($previous_bottom - [$box yMax]) / $dbu}]
      set widest [expr {max($widest, $gap)}]
      result [expr {$gap > 0.0 && $gap <= 40.0}] [format "channel above %s %.2f um" $name $gap]
    }
    set previous_bottom [$box yMin]
  }
  result [expr {[llength [lsort -unique $column_x]] == 1}] "tiles in one column, tile 0 north"
}

# Check the SRAM pairs
if {$level eq "nerite_htf"} {
  set srams {}
  foreach inst $macros {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend srams [list [[$inst getBBox] yMin] $inst]
    }
  }
  set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
  result [expr {[llength $srams] == 6}] "six SRAMs ([llength $srams])"
  set index 0
  foreach inst $srams {
    set box [$inst getBBox]
    set expected [expr {$index % 2 == 0 ? "MX" : "R0"}]
    result [expr {[$inst getOrient] eq $expected}] "[$inst getName] orientation [$inst getOrient], $expected expected"
    result [expr {[$box xMin] / $dbu >= $notch_x && [$box yMax] / $dbu <= $notch_y}] "[$inst getName] under the notch"
    incr index
  }
  set top_pair [lrange $srams 4 5]
  result [expr {[llength [lsearch -all $top_pair *trk_ring*]] == 0 || [string match *trk_ring* [[lindex $top_pair 0] getName]]}] \
    "track ring pair on top"
}

# Check that every macro lies inside the core and overlaps no other
set core [$block getCoreArea]
set overlaps 0
set outside {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "[[lindex $macros $i] getName] outside"
  }
  if {[[lindex $macros $i] getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend outside "[[lindex $macros $i] getName] [[lindex $macros $i] getPlacementStatus]"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
result [expr {![llength $outside] && $overlaps == 0}] "[llength $macros] macros placed and fixed inside the core, $overlaps overlaps [lrange $outside 0 3]"

# Return the die edge that a pin lies on
proc pin_edge {bterm} {
  lassign [die_outline] xmin ymin xmax ymax notch_x notch_y
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {abs($x0 - $xmin) < 0.01} { return west }
  if {abs($x1 - $xmax) < 0.01} { return east }
  if {abs($y0 - $ymin) < 0.01} { return south }
  if {abs($y1 - $ymax) < 0.01} { return north }
  if {abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y} { return notch_east }
  if {abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x} { return notch_north }
  return inside
}

# Check the pin edges
if {$level eq "htf_tile"} {
  set sides {
    win_hits west win_valid west win_layer west win_end west
    halo_lo_out north halo_lo_in north halo_hi_out south halo_hi_in south
    cand_data east win_threshold east trg_clk east rst_n east
    scan_en east scan_mode east scan_in east scan_out east
  }
  set ordered win_hits
} else {
  set sides {
    seg_hits west seg_valid west seg_first west seg_layer west
    trk_valid notch_east trk_first notch_east trk_data notch_east
    ro_valid notch_north ro_ready notch_north ro_last notch_north ro_data notch_north
    reg_req south reg_we south reg_addr south reg_wdata south reg_ack south reg_rdata south
    l1a_valid south trg_clk south cfg_clk south trg_rst_n south cfg_rst_n south
    scan_en south scan_mode south scan_in south scan_out south
  }
  set ordered seg_hits
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {![dict exists $sides $port]} {
    lappend misplaced "[$bterm getName] (no side)"
    continue
  }
  incr counted
  set edge [pin_edge $bterm]
  if {$edge ne [dict get $sides $port]} {
    lappend misplaced "[$bterm getName] on $edge"
  }
}
result [expr {![llength $misplaced]}] "$counted pins on their edges [lrange $misplaced 0 9]"

# Check that the hit map runs in phi order from north to south
set previous ""
set out_of_order 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match "$ordered\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
}]] {
  set y [[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] yMin]
  if {$previous ne "" && $y >= $previous} {
    incr out_of_order
  }
  set previous $y
}
result [expr {$out_of_order == 0}] "$ordered in phi order from north to south"

# Check the halo pins line up across the channel
if {$level eq "htf_tile"} {
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  set unaligned 0
  foreach {north_bus south_bus} {halo_lo_in halo_hi_out halo_lo_out halo_hi_in} {
    set width [llength [lsearch -all $names "$south_bus\\\[*"]]
    if {$width == 0 || $width != [llength [lsearch -all $names "$north_bus\\\[*"]]} {
      incr unaligned
      continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      set north [[[lindex [[$block findBTerm "$north_bus\[$bit\]"] getBPins] 0] getBBox] xMin]
      set south [[[lindex [[$block findBTerm "$south_bus\[$bit\]"] getBPins] 0] getBBox] xMin]
      if {$north != $south} {
        incr unaligned
      }
    }
  }
  result [expr {$unaligned == 0}] "halo pins aligned across the channel ($unaligned unaligned)"
}

# Return whether a net is driven by a port through buffers alone
proc driven_by_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Check scan replacement and the enable
set plain 0
set scan 0
set unconnected 0
set enable_nets {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
    set net [[$inst findITerm SCE] getNet]
    if {![dict exists $enable_nets $net]} {
      dict set enable_nets $net [driven_by_port $net scan_en]
    }
    if {![dict get $enable_nets $net]} {
      incr unconnected
    }
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
result [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain flops without scan"
result [expr {$unconnected == 0}] "scan enable on every scan flop ($unconnected off scan_en)"

# Check the chains once they are stitched
set stitched 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "check_floorplan: note  chains not stitched yet, chain lengths not checked"
} else {
  set longest 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]]} {
      continue
    }
    set length 0
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set next "NULL"
      set nets [list $net]
      while {[llength $nets] && $next eq "NULL"} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            incr length
            set next [[$inst findITerm Q] getNet]
            break
          }
          if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
          }
        }
      }
      set net $next
    }
    incr chains
    set longest [expr {max($longest, $length)}]
  }
  result [expr {$longest <= 1200}] "$chains chains, the longest $longest flops, $stitched stitched"
}

# Check routing layers and the supply layers
if {$level eq "htf_tile"} {
  set routing {Metal2 Metal4}
  set supply {Metal1 Metal4 Metal5}
  set supply_pins Metal5
} else {
  set routing {Metal2 Metal5}
  set supply {Metal1 Metal5 TopMetal1}
  set supply_pins TopMetal1
}
set settings [list [flow_setting $level MIN_ROUTING_LAYER] [flow_setting $level MAX_ROUTING_LAYER]]
result [expr {$settings eq $routing}] "signal routing layers $settings, [join $routing -] expected"
set layers {}
set pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set layers [lsort -unique $layers]
set pin_layers [lsort -unique $pin_layers]
result [expr {[llength $layers] && ![llength [lmap layer $layers {expr {$layer in $supply ? [continue] : $layer}}]]}] \
  "supply straps on $layers"
result [expr {$pin_layers eq $supply_pins}] "supply pins on $pin_layers, $supply_pins expected"

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
