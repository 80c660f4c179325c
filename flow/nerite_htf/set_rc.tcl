# nerite_htf wire parasitics before routing

# The platform's layer values, then the estimate for signal wires at
# Metal4's. The platform estimates signal wires at 2.07 ohm/um, a figure
# correlated on small designs that route on Metal2 and Metal3; the top's
# long wires run on Metal4 and Metal5 (0.63 and 0.68 ohm/um) across the
# tiles and along the strips. At 2.07 ohm/um the tree stage's repair saw
# slew misses on the long wires from the feeder to the SRAM rings and
# strung buffers along them, which the placer put in the channels between
# the tiles: 208 cells in the channel between tiles 2 and 3 after the
# global route, which overflowed there by 28 (run R15). Clock wires are
# estimated at Metal4's values as well (clock_balance.tcl).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layer Metal4
