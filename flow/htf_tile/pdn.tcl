# htf_tile power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on Metal4 and Metal5
# The Metal5 straps are the tile's supply pins, which the top crosses with
# TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.80 -pitch 50.40 -offset 12.60
add_pdn_stripe -grid core -layer Metal5 -width 2.60 -pitch 37.80 -offset 9.45 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
