# nerite_htf global placement hook

# Cells at the SRAMs' pins, then the wraparound halo links buffered along
# the channels and the east strip, both before the scan chains are
# stitched by location
source $::env(FLOW_DIR)/nerite_htf/sram_pins.tcl
sram_pins_place
source $::env(FLOW_DIR)/nerite_htf/halo_wrap.tcl
halo_wrap_buffer

source $::env(FLOW_DIR)/common/global_place.tcl
