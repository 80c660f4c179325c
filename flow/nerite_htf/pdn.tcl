# nerite_htf power grid

# Supplies, the SRAMs' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on TopMetal1
# TopMetal1 carries the block's supply pins. TopMetal2 is left to the chip.
# The logic has no Metal5 straps, since a horizontal strap over a rail of
# the other supply blocks that rail's via stacks to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 6.80
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 stripes cross them at a
# pitch short enough to land on the 39 um VDD! segment in either orientation.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles
# TopMetal1 straps of the core grid cross the tiles' Metal5 supply pins.
define_pdn_grid -macro -name tile -cells htf_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
