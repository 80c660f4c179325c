# nerite_htf: setup margin at the tiles' clock pins for the timing repair
#
# Sourced by the timing repair's session (ECO_SDC_TCL) once its constraints
# are read, and by no other session: sign-off keeps the functional SDC.
#
# The top times the tiles through their Liberty views, and those read
# paths from the top into a tile more optimistically than flat timing on
# the tile's netlist and parasitics: on the worst such path, the feeder's
# input_layer[1] into tile 0, the views give +0.200 ns and flat timing
# -0.210 ns at the slow corner (make views-readback on the views of R16).
# The tile's own tree and its input's hold buffer (1.31 ns) carry no
# derate in the view. The repair therefore sees each path that a tile
# captures with 0.45 ns more setup uncertainty than the clock's 0.25 ns;
# a pin's uncertainty replaces the clock's on the paths that it captures.
set tile_clock_pins [get_pins {u_tile*/trg_clk}]
if {[llength $tile_clock_pins] != 4} {
  error "tile_view_margin: [llength $tile_clock_pins] tile clock pins found, 4 expected"
}
set_clock_uncertainty -setup 0.70 $tile_clock_pins
puts "tile_view_margin: setup uncertainty 0.70 ns at the four tiles' trg_clk pins"
