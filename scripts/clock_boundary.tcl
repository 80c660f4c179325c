# Clock insertion and skew at the level boundary
#
# ODB=... SDC=... LIBS="..." TILE_LIB=... [SPEF=...] [LIMIT=0.5]
#   openroad -no_init -no_splash -exit scripts/clock_boundary.tcl

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.5}]
set clock trg_clk

# Load the design at the slow corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_boundary: [file tail $::env(ODB)], $parasitics parasitics, slow corner"

# Read the tile's insertion delay from its view
set channel [open $::env(TILE_LIB)]
set text [read $channel]
close $channel
if {![regexp {min_clock_tree_path;?\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> tile_min]
    || ![regexp {max_clock_tree_path;?\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> tile_max]} {
  error "clock_boundary: no clock tree path in $::env(TILE_LIB)"
}
puts "clock_boundary: tile insertion from its view $tile_min to $tile_max ns"

# Return the latest clock arrival at a register's clock pin
proc arrival {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value < 1e10} {
      return $value
    }
  }
  return ""
}

# Return whether an instance is a register, not a tile or a clock gate
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "htf_tile" || [string match *lgcp* $master]} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"]]
}

# Return the registers on the far side of a set of pins or ports
# Inputs are followed forward by the timer. Paths into a tile pin are
# walked back by hand through the logic, since get_fanin stops on a
# macro's pins with a crash.
proc registers {objects direction} {
  set found {}
  if {$direction eq "in"} {
    foreach cell [get_fanout -from $objects -endpoints_only -only_cells] {
      set inst [[ord::get_db_block] findInst [get_property $cell full_name]]
      if {$inst ne "NULL" && [is_register $inst]} {
        lappend found $cell
      }
    }
    return $found
  }
  set block [ord::get_db_block]
  set nets {}
  foreach object $objects {
    set name [get_property $object full_name]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[is_register $inst]} {
          lappend found [get_cells [$inst getName]]
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Summarize arrivals: count, min, max, mean, largest distance from the mean
proc spread {values} {
  set count [llength $values]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set skew [expr {max($max - $mean, $mean - $min)}]
  return [list $count $min $max $mean $skew]
}

set failures 0
proc judge {name values} {
  lassign [spread $values] count min max mean skew
  set verdict [expr {$skew > $::limit ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "clock_boundary: %-4s %-28s %4d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns (limit %.2f)" \
    $verdict $name $count $min $max $mean $skew $::limit]
}

# Port registers of the top
# Clocks, resets, scan and the cfg_clk register port are left out.
proc trg_ports {ports} {
  set found {}
  foreach port $ports {
    set name [get_property $port name]
    if {[regexp {^(trg_clk|cfg_clk|trg_rst_n|cfg_rst_n|scan_.*|reg_.*)$} $name]} continue
    lappend found $port
  }
  return $found
}
set port_values {}
foreach cell [concat [registers [trg_ports [all_inputs]] in] [registers [trg_ports [all_outputs]] out]] {
  set value [arrival $cell]
  if {$value ne ""} {
    lappend port_values $value
  }
}
if {![llength $port_values]} {
  error "clock_boundary: no $clock port registers found"
}
judge "top port registers" $port_values

# Registers on both sides of each tile's edge
set tiles [lsort [lmap cell [get_cells -filter "ref_name == htf_tile"] {get_property $cell name}]]
if {![llength $tiles]} {
  error "clock_boundary: no htf_tile instance"
}
foreach tile $tiles {
  set clock_pin [get_pins $tile/trg_clk]
  set pin_arrival [get_property $clock_pin arrival_max_rise]
  set tile_values [list [expr {$pin_arrival + $tile_min}] [expr {$pin_arrival + $tile_max}]]
  set inputs [get_pins $tile/* -filter "direction == input && name != trg_clk"]
  set outputs [get_pins $tile/* -filter "direction == output"]
  set facing {}
  foreach cell [concat [registers $inputs out] [registers $outputs in]] {
    set value [arrival $cell]
    if {$value ne ""} {
      lappend facing $value
    }
  }
  puts [format "clock_boundary: %s clock pin at %.3f ns, its registers at %.3f to %.3f ns" \
    $tile $pin_arrival {*}$tile_values]
  if {![llength $facing]} {
    puts "clock_boundary: $tile has no top register on its edge"
    continue
  }
  judge "$tile top side" $facing
  judge "$tile both sides" [concat $facing $tile_values]
}

if {$failures} {
  puts "clock_boundary: FAILED, $failures groups over $limit ns"
  exit 1
}
puts "clock_boundary: passed"
