# nerite_htf: clock and drive edits on the routed database
#
# Sourced by the timing repair (ECO_EDIT_TCL) once its incremental global
# route has started and before it repairs. Each edit names the cells of the
# layout that it changes, and the figures that call for it come from the
# full sign-off of the third repair round of run R16 (slow corner,
# extracted, mean arrival of trg_clk 5.275 ns over 3,958 registers):
#
# - Port skew 0.754 ns against 0.5. Sign-off counts the registers on paths
#   from and to every port, the scan chains' ends among them. The feeder's
#   input registers stand at 4.52 to 4.88 ns, the readout's reserved[] and
#   accept_pin at 4.76, the sorter's trk_first and trk_valid at 4.71 and
#   trk_data at 4.80 to 4.83, and the readout's ro_* registers at 5.78 to
#   5.80.
# - Setup -0.010 ns from ro_ready into u_readout/reserved[4], whose clock
#   comes 0.5 ns before the mean.
# - Fanout over 8 at three clock drivers: clkbuf_0 of merge_01's beat-0
#   gate (16), clock_tap_rings_1 (12) and clock_tap_rings_0 (11).
# - Clock slew 155 ps at typical at two of the feeder's count registers,
#   at the end of a 0.21 pF leaf net.
# - Slew 2.66 ns at the tiles' scan_mode inputs, on one net from a
#   sg13g2_buf_4 at the south edge up all four tiles, 4.3 mm long.
# - Capacitance 304 to 349 fF against 300 at three flops that drive long
#   wires, and slew 0.604 ns against 0.595 at one SRAM address pin. A
#   fourth flop came to 301 fF after this round's first run (run R17).
#
# Registers that face only ports are delayed by buffers ahead of the root
# of their subtree; drivers over the fanout limit, or with far sinks, get a
# copy that takes the half of their sinks on one side. Every new cell is
# placed beside the cell whose net it takes, except the copy of a leaf
# buffer with far sinks, and the repair's detailed placement legalises it.

source $::env(FLOW_DIR)/nerite_htf/eco/clock_edit.tcl

# Port registers toward the mean arrival
# sg13g2_buf_2 adds about 0.1 ns a cell in these chains at the slow corner
# (the tree's own delay chains, run R16). Each count brings the group
# 0.05 to 0.15 ns inside the limit and leaves the paths that it launches
# most of their slack: the feeder's input registers reach the tiles' root
# gates with 0.34 (feeder_0) and 0.36 ns (feeder_3) to spare, and those
# of feeder_1 reach tile 0's inputs with 0.16 ns in the tile's views and
# -0.25 ns in flat timing (run R16), so that group gets the least.
clock_eco_delay clkbuf_regs_6_ 3 sg13g2_buf_2
clock_eco_delay clkbuf_regs_5_ 2 sg13g2_buf_2
clock_eco_delay clkbuf_0_clock_tap_feeder_3_net 3 sg13g2_buf_2
clock_eco_delay clkbuf_regs_2_ 2 sg13g2_buf_2
clock_eco_delay clock_tap_south_1 1 sg13g2_buf_2
# The sorter's trk_control gate takes its buffer at its own clock pin: the
# tree's delay chain ahead of it is numbered anew in each layout, and a
# buffer anywhere in that chain adds the same delay
clock_eco_delay u_sorter/u_trk_control_gate/u_cell 1 sg13g2_buf_2
# Two groups that the first run of this round left near the limit, on its
# own extraction (mean 5.134 ns): the readout's fifo_count and
# fifo_read_ptr 0.43 ns before the mean, once the copy of
# clock_tap_rings_1 had made the tap faster, and the feeder's
# g_request[5], whose data[11] ends a scan chain (scan_out is a port in the
# functional mode too), 0.49 ns before it. Their launched paths have
# 0.48 and 2.70 ns of setup to spare.
clock_eco_delay clkbuf_regs_1_ 1 sg13g2_buf_2
clock_eco_delay {u_feeder/g_request[5].u_gate/u_cell} 3 sg13g2_buf_2

# Drivers over the fanout limit or with far sinks; clock_retap_3 drives the
# readout's output gate through 0.3 pF at 0.38 ns. The feeder's count leaf
# gets its copy among the far sinks, whose clock slew its wire sets.
clock_eco_split clock_retap_3
clock_eco_split clock_tap_rings_1
clock_eco_split clock_tap_rings_0
clock_eco_split {clkbuf_0_u_sorter/u_merge_01/g_beat[0].gated_clk}
clock_eco_split {clkbuf_3_1_2_u_feeder/count_clk} 1

# The tiles' scan_mode inputs
clock_eco_tile_chain u_tile0 scan_mode sg13g2_buf_8

# Flops on long wires, and the SRAM address pin's driver
foreach name {
  {u_feeder/g_request[0].data[15]$_DFF_PN0_}
  {u_seg_ring/g_bank[1].g_half[0].capture[55]$_DFF_P_}
  {u_seg_ring/g_bank[0].g_half[0].capture[27]$_DFF_P_}
  {u_seg_ring/g_bank[0].g_half[0].capture[29]$_DFF_P_}
} {
  clock_eco_drive $name Q sg13g2_buf_8
}
set sram_driver [clock_eco_inst {sram_pin_u_trk_ring_g_bank_0_.u_sram_u_macro_A_ADDR_8_}]
$sram_driver swapMaster [clock_eco_master sg13g2_buf_4]
puts "clock_eco: [$sram_driver getName] now sg13g2_buf_4"

puts "clock_eco: $::clock_eco_count cells added"
