# nerite_htf: setup margin at the tiles' clock pins for the seventh round
#
# Sourced by the seventh timing repair round (ECO_SDC_TCL) once its
# constraints are read, and by no other session. It reads the margin of
# eco/tile_view_margin.tcl and raises it: on R25's fifth round, the worst
# path from the top into a tile, the feeder's input_hits[108] through tile
# control 0 into tile 0's beat_end, read +0.533 ns in the tiles' views and
# +0.004 ns in flat timing at the slow corner (make views-readback on
# R25's views before the sixth round), 0.53 ns more optimistically, which
# the 0.45 ns of the earlier margin do not cover. The repair therefore
# sees each path that a tile captures with 0.55 ns more setup uncertainty
# than the clock's 0.25 ns.
source $::env(FLOW_DIR)/nerite_htf/eco/tile_view_margin.tcl
set_clock_uncertainty -setup 0.80 $tile_clock_pins
puts "tile_view_margin_r25: setup uncertainty 0.80 ns at the four tiles' trg_clk pins"
