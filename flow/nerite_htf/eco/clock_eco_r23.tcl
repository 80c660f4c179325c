# nerite_htf: clock and drive edits on the routed database of run R23
#
# Sourced by the fourth timing repair round (ECO_EDIT_TCL) once its
# incremental global route has started and before it repairs. Each edit
# names the cells of this layout that it changes. The figures that call
# for them come from a run of the command on the antenna repair after the
# second round (5_7_antenna_eco, slow corner, sign-off's parasitics) and
# from the third round's own extraction (5_8_timing_eco3), read in OpenSTA
# with the functional SDC:
#
# - Port skew 0.759 ns against 0.5 at sign-off: 135 of the 287 port
#   registers of trg_clk stood more than 0.5 ns before the mean (5.045 ns).
#   On the third round's extraction, against that mean: the feeder's input
#   registers behind clkbuf_regs_6_ at -0.80 ns, behind
#   clkbuf_0_clock_tap_feeder_3_net at -0.72, behind clkbuf_regs_5_ at
#   -0.63 and behind clkbuf_regs_4_ at -0.58; the sorter's trk_valid and
#   trk_first at -0.50, trk_data at -0.42 to -0.45; two scan chain ends in
#   merge_23 at -0.51; the readout's fifo_count and fifo_read_ptr
#   (clkbuf_regs_1_) at -0.44, reserved[] and accept_pin (clkbuf_regs_2_)
#   at -0.41. Late: two scan chain ends in the readout's FIFO at +0.42 and
#   +0.45, and ro_* at +0.35.
# - Fanout over 8 at three clock drivers: clkbuf_0 of merge_01's beat-0
#   gate (16), clock_tap_rings_1 (12) and clock_tap_rings_0 (11).
# - Slew 3.11 ns against 2.51 at the diodes on the tiles' scan_mode pins,
#   one net from a sg13g2_buf_4 at the south edge up all four tiles.
# - Slew 0.609 to 0.617 ns against 0.595 at three SRAM input pins, driven
#   by two sg13g2_buf_2 and one hold cell.
#
# The feeder's input registers launch the paths into the tiles' root gate
# enables, which had 0.10 to 0.40 ns to spare at sign-off; delayed, they
# miss, and the round's path buffering and repair take up the weak drivers
# on them (the input register itself drives 0.2 pF at 1.0 ns of slew).

source $::env(FLOW_DIR)/nerite_htf/eco/clock_edit.tcl

# Port registers toward the mean arrival
# sg13g2_buf_2 adds about 0.105 ns a cell in the tree's own delay chains
# (slow corner). Each count takes its group to -0.37 to -0.42 ns of the
# mean, inside the limit by about 0.1 ns. The copies of the two ring taps
# below make the readout's registers under them earlier, so each of their
# groups gets one buffer.
clock_eco_delay clkbuf_regs_6_ 4 sg13g2_buf_2
clock_eco_delay clkbuf_0_clock_tap_feeder_3_net 3 sg13g2_buf_2
clock_eco_delay clkbuf_regs_5_ 2 sg13g2_buf_2
clock_eco_delay clkbuf_regs_4_ 2 sg13g2_buf_2
clock_eco_delay u_sorter/u_trk_control_gate/u_cell 1 sg13g2_buf_2
clock_eco_delay u_sorter/u_trk_data_gate/u_cell 1 sg13g2_buf_2
clock_eco_delay clkbuf_regs_1_ 1 sg13g2_buf_2
clock_eco_delay clkbuf_regs_2_ 1 sg13g2_buf_2
# The scan chain ends each take a buffer of their own, and the late ones
# hang one level up their tree
clock_eco_pin_delay {u_sorter/u_merge_23/g_beat[1].words[1]$_DFF_PN0_} 1 sg13g2_buf_2
clock_eco_pin_delay {u_sorter/u_merge_23/g_beat[0].words[9]$_DFF_PN0_} 1 sg13g2_buf_2
clock_eco_lift {u_readout/g_fifo[5].entry_word[45]$_DFF_P_}
clock_eco_lift {u_readout/g_fifo[15].entry_word[19]$_DFF_P_}

# Drivers over the fanout limit, each copy beside its driver
clock_eco_split clock_tap_rings_1
clock_eco_split clock_tap_rings_0
clock_eco_split {clkbuf_0_u_sorter/u_merge_01/g_beat[0].gated_clk}

# The tiles' scan_mode inputs
clock_eco_tile_chain u_tile0 scan_mode sg13g2_buf_8

# The SRAM input pins' drivers
foreach name {
  sram_pin_u_trk_ring_g_bank_1_.u_sram_u_macro_A_DIN_32_
  sram_pin_u_seg_ring_g_bank_0_.g_half_1_.u_sram_u_macro_A_DIN_32_
} {
  set driver [clock_eco_inst $name]
  $driver swapMaster [clock_eco_master sg13g2_buf_4]
  puts "clock_eco: $name now sg13g2_buf_4"
}
clock_eco_drive {u_seg_ring/g_bank[1].g_half[0].u_sram/hold17550} X sg13g2_buf_4

puts "clock_eco: $::clock_eco_count cells added"
