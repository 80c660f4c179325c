# nerite_htf: edits after the timing repair on the routed database
#
# Sourced by flow/common/eco/timing_eco.tcl. The tile's abstract carries no
# antenna areas, so the flow places a diode beside every tile input and
# beside every gate that a tile output drives (tile_antennas.tcl). The
# repair's new buffers on those nets get the same: a diode beside each new
# gate that a tile output drives, and one beside each tile input whose net
# lost its diode to a buffer.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::eco_diode_count 0
set ::eco_diode_index 0

# A name that an earlier round has not taken (dbInst_create gives NULL for
# a name in use, and the second round stopped on it)
proc eco_add_diode {block diode net iterm} {
  while {[$block findInst "eco_tile_antenna_$::eco_diode_index"] ne "NULL"} {
    incr ::eco_diode_index
  }
  set inst [odb::dbInst_create $block $diode "eco_tile_antenna_$::eco_diode_index"]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::eco_diode_count
}

proc eco_has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { return 1 }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "htf_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      if {![eco_has_diode $net]} {
        eco_add_diode $block $diode $net $iterm
      }
      continue
    }
    if {![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock] || [dict exists $::eco_cells [$cell getName]]} continue
      if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
      eco_add_diode $block $diode $net $load
    }
  }
}
global_connect
puts "timing_eco: $::eco_diode_count diodes added at the tile edges"
