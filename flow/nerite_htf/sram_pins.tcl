# Cells at the SRAMs' pins

# No vertical layer crosses an SRAM, and the placer keeps its logic out of
# the SRAM column (soft blockage, macro_halo.tcl). Three kinds of cell
# belong at the macros' pins all the same, in the gap that the pins face:
#
# * Capture registers. The read path binds: the macro's clock-to-output
#   takes 6.8 of the 8.33 ns period at the slow corner, and the placer had
#   put capture registers up to 3 mm away (run R08). capture[k] goes beside
#   the pin A_DOUT[k] that it samples.
# * Tie cells of the unused and fixed inputs (BIST port, bit mask, delay
#   select), which the placer had left anywhere, so that their nets crossed
#   the macros.
# * One buffer for each functional input pin (enable, write, read, address,
#   write data), at the west mouth of the gap, so that nets shared by
#   several SRAMs branch west of the column and reach each macro along its
#   own gap. The resizer had put their buffers inside the column, with
#   wires from one gap to the next across the macros.
#
# The SRAMs' output and functional input nets are held untouched until
# global placement has ended (sram_pins_hold), since timing-driven global
# placement otherwise buffers them towards the first places of their
# registers and the buffers stay behind. The detailed placer legalizes the
# cells that sram_pins_place moves or adds.

set ::sram_pins_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::sram_pins_buffer sg13g2_buf_2
# Distance from the macro's pin edge into its gap, in um
set ::sram_pins_offset 25.0

proc sram_pins_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_pins_master} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 6} {
    error "sram_pins: expected 6 SRAMs, found [llength $srams]"
  }
  return $srams
}

# Functional inputs, which a buffer at the gap's mouth drives
proc sram_pins_functional {mterm_name} {
  return [regexp {^A_(MEN|WEN|REN|ADDR\[\d+\]|DIN\[\d+\])$} $mterm_name]
}

# Whether a net is driven by a tie cell
proc sram_pins_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Output nets and functional input nets of every SRAM
proc sram_pins_nets {} {
  set nets {}
  foreach sram [sram_pins_srams] {
    foreach iterm [$sram getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match A_DOUT* $name] && ![sram_pins_functional $name]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc sram_pins_hold {} {
  set nets [sram_pins_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "sram_pins: holding [llength $nets] SRAM output and input nets"
}

# y in um of the row where a macro's pin-side cells go
proc sram_pins_gap_y {sram} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$sram getBBox]
  # MX puts the pins on the macro's north edge, R0 on its south edge
  switch -- [$sram getOrient] {
    MX { return [expr {[$box yMax] / $dbu + $::sram_pins_offset}] }
    R0 { return [expr {[$box yMin] / $dbu - $::sram_pins_offset}] }
    default { error "sram_pins: [$sram getName] has orientation [$sram getOrient]" }
  }
}

proc sram_pins_place {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set buffer [[ord::get_db] findMaster $::sram_pins_buffer]
  foreach net [sram_pins_nets] {
    $net setDoNotTouch 0
  }
  set column_xmin {}
  foreach sram [sram_pins_srams] {
    set xmin [expr {[[$sram getBBox] xMin] / $dbu}]
    if {$column_xmin eq "" || $xmin < $column_xmin} {
      set column_xmin $xmin
    }
  }
  set mouth_x [expr {$column_xmin - 10.0}]

  set captures 0
  set ties 0
  set buffers 0
  foreach sram [sram_pins_srams] {
    set y [sram_pins_gap_y $sram]
    set y_dbu [expr {round($y * $dbu)}]
    set sram_name [$sram getName]

    # Capture registers and their tie cells
    set prefix [string map {.u_sram/u_macro .capture\\\[} $sram_name]
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first $prefix $name] != 0} continue
      if {![regexp {capture\\\[(\d+)\\\]} $name -> bit]} {
        error "sram_pins: no bit in $name"
      }
      set pin [$sram findITerm "A_DOUT\[$bit\]"]
      if {$pin eq "NULL"} {
        error "sram_pins: $sram_name has no pin A_DOUT\[$bit\]"
      }
      lassign [$pin getAvgXY] found x
      if {!$found} {
        error "sram_pins: no shape for A_DOUT\[$bit\] of $sram_name"
      }
      $inst setLocation $x $y_dbu
      if {[string match {*$_DFF_P_} $name]} {
        incr count
      }
    }
    if {$count != 64} {
      error "sram_pins: $count capture registers for $sram_name, expected 64"
    }
    incr captures $count

    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set name [[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] found x
      if {!$found} {
        error "sram_pins: no shape for $name of $sram_name"
      }
      # Tie cells beside their pins
      set tie [sram_pins_tie_driver $net]
      if {$tie ne ""} {
        $tie setLocation $x $y_dbu
        incr ties
        continue
      }
      if {![sram_pins_functional $name]} continue
      # A buffer at the gap's mouth for each functional input
      set inst_name "sram_pin_[string map {[ _ ] _ / _ \\ {}} $sram_name]_[string map {[ _ ] _} $name]"
      set inst [odb::dbInst_create $block $buffer $inst_name]
      $inst setLocation [expr {round($mouth_x * $dbu)}] $y_dbu
      $inst setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${inst_name}_net"]
      $branch setSigType SIGNAL
      $iterm disconnect
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      $iterm connect $branch
      incr buffers
    }
  }
  global_connect
  puts "sram_pins: $captures capture registers and $ties tie cells at their pins, $buffers input buffers at the gaps' mouths"
}
