# htf_tile pins

source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set margin 20.0

# Window on the west edge, phi order from north to south
set window [bus_bits win_hits]
set half [expr {[llength $window] / 2}]
set west [concat [lrange $window 0 [expr {$half - 1}]] win_valid [bus_bits win_layer] win_end \
  [lrange $window $half end]]
place_along west Metal3 $west 0.0 [expr {$height - $margin}] $margin

# Read the row count from the tile's source
set rtl [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : [file join $::env(FLOW_DIR) .. rtl]}]
set source [file join $rtl htf_tile.v]
set channel [open $source]
set found [regexp {localparam\s+ROWS\s*=\s*(\d+)} [read $channel] -> rows]
close $channel
if {!$found} {
  error "pins: no ROWS in $source"
}

# Pair each halo pin with the pin it meets across the channel
# A tile's halo_lo_in comes from the northern neighbour's halo_hi_out and
# its halo_lo_out goes to that neighbour's halo_hi_in, bit for bit. Both
# pins of a pair sit at the same x, so every link runs straight across.
set pairs {halo_lo_in halo_hi_out halo_lo_out halo_hi_in}
foreach {north_bus south_bus} $pairs {
  set count [llength [bus_bits $north_bus]]
  if {$count != [llength [bus_bits $south_bus]] || $count % $rows} {
    error "pins: $north_bus and $south_bus do not pair in whole columns of $rows rows"
  }
}

# Halo on the north and south edges, row by row
# The pins of one row (every column, both directions) stand together. They
# keep 120 um clear of each corner, where the window and the candidates
# meet the halo logic.
set north {}
set south {}
for {set row 0} {$row < $rows} {incr row} {
  foreach {north_bus south_bus} $pairs {
    set count [llength [bus_bits $north_bus]]
    for {set bit $row} {$bit < $count} {incr bit $rows} {
      lappend north "$north_bus\[$bit\]"
      lappend south "$south_bus\[$bit\]"
    }
  }
}
set corner 120.0
place_along north Metal2 $north $height $corner [expr {$width - $corner}]
place_along south Metal2 $south 0.0 $corner [expr {$width - $corner}]

# Candidates over the middle of the east edge
# Clock, reset, threshold and scan stand between the two halves of
# cand_data. The edge's outer quarters stay free, because the northeast
# corner of the first layout held most of the router's violations (run
# R11).
set candidates [bus_bits cand_data]
set half [expr {[llength $candidates] / 2}]
set east [concat [lrange $candidates 0 [expr {$half - 1}]] trg_clk rst_n [bus_bits win_threshold] \
  scan_en scan_mode [bus_bits scan_in] [bus_bits scan_out] [lrange $candidates $half end]]
place_along east Metal3 $east $width [expr {0.75 * $height}] [expr {0.25 * $height}]
