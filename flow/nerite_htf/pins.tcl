# nerite_htf pins

source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/outline.tcl

lassign [die_outline] xmin ymin xmax ymax notch_x notch_y
set margin 20.0

# Segment input on the west edge, phi order from north to south
# The hit map spans the tile column, with the beat's control in its middle.
set hits [bus_bits seg_hits]
set west [concat [lrange $hits 0 63] seg_valid seg_first [bus_bits seg_layer] [lrange $hits 64 end]]
place_along west Metal3 $west $xmin [expr {$ymax - $margin}] [expr {$ymin + 100.0}]

# Track output on the notch's east-facing inner edge
set track [concat trk_valid trk_first [bus_bits trk_data]]
place_along east Metal3 $track $notch_x [expr {$ymax - $margin}] [expr {$notch_y + $margin}]

# Readout on the notch's north-facing inner edge
set readout [concat ro_valid ro_ready ro_last [bus_bits ro_data]]
place_along north Metal2 $readout $notch_y [expr {$notch_x + $margin}] [expr {$xmax - $margin}]

# Scan, resets, clocks, register port and Level-1 accept on the south edge
set south [concat [bus_bits scan_in] [bus_bits scan_out] scan_en scan_mode \
  trg_rst_n trg_clk cfg_clk cfg_rst_n \
  reg_req reg_we [bus_bits reg_addr] [bus_bits reg_wdata] reg_ack [bus_bits reg_rdata] \
  l1a_valid]
place_along south Metal2 $south $ymin [expr {$xmin + $margin}] [expr {$xmax - $margin}]
