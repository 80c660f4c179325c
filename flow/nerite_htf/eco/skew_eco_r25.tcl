# nerite_htf: port skew and drive edits of the sixth round (run R25)
#
# Sourced by the sixth timing repair round (ECO_EDIT_TCL) once its
# incremental global route has started, with the routed database extracted
# and the mode's SDC read again. Each edit names the cells of R25's layout
# that it changes. The figures that call for them come from R25's
# sign-off of the fifth round's antenna repair and from the fifth round's
# own extraction (5_12_timing_eco5, slow corner), read in OpenSTA against
# the mean clock arrival of all 3,991 trg_clk registers (4.924 ns there):
#
# - Port skew 0.723 ns against 0.5 at sign-off, 43 of 285 port registers
#   over. Early: the feeder's input registers under clock_tap_feeder_1
#   (-0.63 to -0.64 ns), under clkbuf_regs_6_ (-0.49 to -0.50) and under
#   clock_tap_feeder_3 (-0.43 to -0.45); the sorter's trk_valid and
#   trk_first (-0.41). Late: two scan chain ends of u_seg_ring's read_data
#   (+0.74 and +0.75) and the readout's ro_data and ro_valid under its
#   output gate (+0.49 to +0.53).
# - Slew 0.79 ns against 0.60 at the A_CLK pins of u_seg_ring's bank 1:
#   clock_eco_split_11, the fourth round's copy of clock_retap_3, stands
#   beside it at y 361 um and drives 0.33 pF of wire up to the bank's
#   SRAMs, capture gates and the ring's output gate at y 925 to 1,060 um.
#   As an sg13g2_buf_16 it still leaves 0.69 ns at the pins, since the
#   wire dominates.
# - Capacitance over the limit at three pins: the flops
#   u_seg_ring/g_bank[0].g_half[0].capture[32] (312 fF) and
#   u_sorter/u_merge_23/g_beat[1].words[22] (302 fF), against 300, and the
#   hold cell u_feeder/hold18121 (311 fF).
#
# The feeder's input registers launch the paths into the tiles' root gate
# enables, which had 0.53 ns and more to spare on the fifth round's
# extraction; the seventh round repairs what the edits cost.

source $::env(FLOW_DIR)/nerite_htf/eco/clock_edit.tcl
# The fourth round's edits numbered their cells from 1
set ::clock_eco_count 100

# A new buffer among the sinks that it takes from driver NAME's net
proc skew_eco_repeat {name master sinks} {
  set inst [clock_eco_inst $name]
  set net [[$inst findITerm X] getNet]
  set moved {}
  set cx 0
  set cy 0
  foreach sink $sinks {
    set pin [file tail $sink]
    set iterm [[clock_eco_inst [file dirname $sink]] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "skew_eco: $sink is not on the net of $name" }
    lassign [clock_eco_center [$iterm getInst]] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
    lappend moved $iterm
  }
  set cx [expr {$cx / [llength $moved]}]
  set cy [expr {$cy / [llength $moved]}]
  set buffer [clock_eco_buffer skew_eco_repeat $master $cx $cy]
  [$buffer findITerm A] connect $net
  set new [clock_eco_net skew_eco_repeat [$net getSigType]]
  [$buffer findITerm X] connect $new
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new
  }
  puts "skew_eco: [$buffer getName] ($master) takes [llength $moved] sinks of $name among them"
}

# Early port registers toward the mean
# sg13g2_buf_2 adds about 0.105 ns a cell at the slow corner; each count
# takes its group to about -0.3 ns of the mean.
clock_eco_delay clock_tap_feeder_1 3 sg13g2_buf_2
clock_eco_delay clkbuf_regs_6_ 2 sg13g2_buf_2
clock_eco_delay clock_tap_feeder_3 1 sg13g2_buf_2
clock_eco_delay u_sorter/u_trk_control_gate/u_cell 1 sg13g2_buf_2

# Late port registers toward the mean
# The two chain ends three levels up their tree (about 0.12 ns a level);
# the readout's output gate onto the tap above its retap buffer, which
# takes 0.25 ns.
foreach end {{u_seg_ring/read_data[43]$_DFF_P_} {u_seg_ring/read_data[48]$_DFF_P_}} {
  for {set level 0} {$level < 3} {incr level} { clock_eco_lift $end }
}
clock_eco_lift u_readout/u_output_gate/u_cell

# Bank 1's SRAM clocks and capture gates behind a buffer of their own,
# which also takes the copy's wire off the SRAM pins
if {![[clock_eco_inst clock_eco_split_11] swapMaster [clock_eco_master sg13g2_buf_16]]} { error "skew_eco: clock_eco_split_11 kept its master" }
puts "skew_eco: clock_eco_split_11 now sg13g2_buf_16"
skew_eco_repeat clock_eco_split_11 sg13g2_buf_16 {
  {u_seg_ring/g_bank[1].g_half[0].u_sram/u_macro/A_CLK}
  {u_seg_ring/g_bank[1].g_half[1].u_sram/u_macro/A_CLK}
  {u_seg_ring/g_bank[1].g_half[0].u_capture_gate/u_cell/CLK}
  {u_seg_ring/g_bank[1].g_half[1].u_capture_gate/u_cell/CLK}
}

# Pins over the capacitance limit
foreach name {{u_seg_ring/g_bank[0].g_half[0].capture[32]$_DFF_P_} {u_sorter/u_merge_23/g_beat[1].words[22]$_DFF_PN0_}} {
  if {![[clock_eco_inst $name] swapMaster [clock_eco_master sg13g2_sdfrbpq_2]]} { error "skew_eco: $name kept its master" }
  puts "skew_eco: $name now sg13g2_sdfrbpq_2"
}
clock_eco_drive u_feeder/hold18121 X sg13g2_buf_4

puts "skew_eco: [expr {$::clock_eco_count - 100}] cells added"
