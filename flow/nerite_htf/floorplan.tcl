# nerite_htf floorplan hook

source $::env(FLOW_DIR)/common/scan_replace.tcl

# Hold the wraparound halo links until they are buffered along their path
source $::env(FLOW_DIR)/nerite_htf/halo_wrap.tcl
halo_wrap_hold

# Hold the SRAMs' output and input nets until the cells at their pins are
# placed
source $::env(FLOW_DIR)/nerite_htf/sram_pins.tcl
sram_pins_hold
