# Buffers at the tiles' long outputs

# A tile's output pin that drives a long wire carries the whole wire's
# load: u_tile3/cand_data[16] drove 151 fF over 615 um to its first buffer
# in the east strip, and the tile's view then gave 3.68 ns from its clock
# pin to that output (2.88 ns at 10 fF), the start of the top's worst setup
# path into the merge of tiles 2 and 3 (run R15, -0.778 ns). The resizer
# buffers such a wire where its length runs out, not at the pin. Each
# output whose farthest load lies more than tile_outputs_reach from its
# pin gets a buffer of its own just outside the tile's edge, before the
# resizer runs; the resizer may then size it.

set ::tile_outputs_master sg13g2_buf_8
# Farthest load, in um, beyond which an output is buffered at its pin
set ::tile_outputs_reach 250.0
# Distance from the tile's edge to the buffer, in um, past the halo
set ::tile_outputs_gap 3.0

proc tile_outputs_buffer {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::tile_outputs_master]
  if {$master eq "NULL"} {
    error "tile_outputs: no master $::tile_outputs_master"
  }
  set gap [expr {round($::tile_outputs_gap * $dbu)}]
  set tiles 0
  set count 0
  set longest 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "htf_tile"} continue
    incr tiles
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      lassign [$iterm getAvgXY] found px py
      if {!$found} {
        error "tile_outputs: no pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      # Farthest load, Manhattan
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [$load getAvgXY] ok lx ly
        if {!$ok} {
          lassign [[$load getInst] getLocation] lx ly
        }
        set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
      }
      foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        set far [expr {max($far, abs([$pin xMin] - $px) + abs([$pin yMin] - $py))}]
      }
      set far [expr {$far / $dbu}]
      if {$far <= $::tile_outputs_reach} continue
      set longest [expr {max($longest, $far)}]
      # Just outside the edge that the pin lies on
      set distances [list west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}] \
        south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}]]
      set edge west
      set best [lindex $distances 1]
      foreach {name distance} $distances {
        if {$distance < $best} {
          set edge $name
          set best $distance
        }
      }
      set width [$master getWidth]
      set height [$master getHeight]
      switch $edge {
        west  { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
        east  { set x [expr {[$box xMax] + $gap}]; set y [expr {$py - $height / 2}] }
        south { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}] }
        north { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $gap}] }
      }
      set name "tile_out_[$inst getName]_[string map {[ _ ] _ / _} [[$iterm getMTerm] getName]]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set input [odb::dbNet_create $block "${name}_net"]
      $input setSigType SIGNAL
      $iterm disconnect
      $iterm connect $input
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $net
      incr count
    }
  }
  if {!$tiles} {
    error "tile_outputs: no tile found"
  }
  global_connect
  puts [format "tile_outputs: %d outputs of %d tiles buffered at their pins (farthest load %.0f um)" \
    $count $tiles $longest]
}
