# htf_tile functional mode

set trg_period 8.333

# Clock
create_clock -name trg_clk -period $trg_period [get_ports trg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks trg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks trg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Selection from the first two batches
set first_batches [get_cells {u_cluster/g_batch?0?.*column_result*}]
set second_batches [get_cells {u_cluster/g_batch?1?.*column_result*}]
set rank_registers [get_cells {u_select/place* u_select/taken*}]

# The cluster unit's first two batches load their results at the ends of
# cycles E+6 and E+7, and the rank registers take them at the end of E+9.
# The results hold until the next frame's load, at least five cycles on, so
# those paths have three and two cycles. The assertion on the frame spacing
# in htf_tile checks this on every frame of the bench.
set_multicycle_path 3 -setup -from $first_batches -to $rank_registers
set_multicycle_path 2 -hold -from $first_batches -to $rank_registers
set_multicycle_path 2 -setup -from $second_batches -to $rank_registers
set_multicycle_path 1 -hold -from $second_batches -to $rank_registers

# Track-back's offset registers for slots 0 to 3 (early) load only at the end
# of cycle E+11, and its units' token copies (late) follow token[12], which is
# low in E+10 and E+11 of every frame while frame ends stay at least five
# cycles apart (assertions in htf_tile and htf_trackback). The paths from the
# copies into those registers therefore have two cycles. The copies' paths
# into the candidate registers, which load in E+12, keep one.
set token_copies [get_cells {u_trackback/g_unit?*?.late*}]
set early_offsets [get_cells {u_trackback/early*}]
set_multicycle_path 2 -setup -from $token_copies -to $early_offsets
set_multicycle_path 1 -hold -from $token_copies -to $early_offsets

# Test mode
# scan_mode is static and held low in functional operation. The shift mode
# times the reset bypass that it selects.
set_case_analysis 0 [get_ports scan_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Every port is registered on both sides of the tile edge. The outside
# takes 60% of the period and the tile keeps the rest, as derived in the
# physical design guide.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival trg_clk]
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.6 * $trg_period}] $tile_inputs
set_input_delay {*}$outside -min 0.0 $tile_inputs
set_output_delay {*}$outside -max [expr {0.6 * $trg_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
