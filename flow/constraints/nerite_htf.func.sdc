# nerite_htf functional mode

set trg_period 8.333
set cfg_period 25.0

# Clocks
create_clock -name trg_clk -period $trg_period [get_ports trg_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# scan_mode is static and held low in functional operation. The shift mode
# times the reset bypass that it selects.
set_case_analysis 0 [get_ports scan_mode]

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set trg_outside [at_mean_arrival trg_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Segment input
set segment_inputs [get_ports {seg_valid seg_first seg_layer[*] seg_hits[*]}]
set_input_delay {*}$trg_outside -max 3.3 $segment_inputs
set_input_delay {*}$trg_outside -min 0.0 $segment_inputs

# Track output
set track_outputs [get_ports {trk_valid trk_first trk_data[*]}]
set_output_delay {*}$trg_outside -max 2.9 $track_outputs
set_output_delay {*}$trg_outside -min 0.0 $track_outputs

# Level-1 accept
set_input_delay {*}$trg_outside -max 4.2 [get_ports l1a_valid]
set_input_delay {*}$trg_outside -min 0.0 [get_ports l1a_valid]

# Readout stream
set readout_outputs [get_ports {ro_valid ro_last ro_data[*]}]
set_input_delay {*}$trg_outside -max 4.2 [get_ports ro_ready]
set_input_delay {*}$trg_outside -min 0.0 [get_ports ro_ready]
set_output_delay {*}$trg_outside -max 4.2 $readout_outputs
set_output_delay {*}$trg_outside -min 0.0 $readout_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 12.5 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 12.5 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Scan
# Chains 0 to 35 shift on trg_clk and chain 36 on cfg_clk. The enable's
# budget is given against trg_clk here. The functional mode holds the enable
# low (nerite_htf.func_mode.sdc), and the flow also times it against cfg_clk
# (nerite_htf.flow.sdc).
set trg_scan_in {}
set trg_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend trg_scan_in "scan_in\[$chain\]"
  lappend trg_scan_out "scan_out\[$chain\]"
}
set trg_scan_inputs [get_ports [concat $trg_scan_in scan_en scan_mode]]
set_input_delay {*}$trg_outside -max [expr {0.3 * $trg_period}] $trg_scan_inputs
set_input_delay {*}$trg_outside -min 0.0 $trg_scan_inputs
set_input_delay {*}$cfg_outside -max [expr {0.3 * $cfg_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[36]}]
set_output_delay {*}$trg_outside -max [expr {0.3 * $trg_period}] [get_ports $trg_scan_out]
set_output_delay {*}$trg_outside -min 0.0 [get_ports $trg_scan_out]
set_output_delay {*}$cfg_outside -max [expr {0.3 * $cfg_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[36]}]

# Resets
# Both resets are asserted asynchronously and released through a
# synchronizer in their own domain, so each is bounded by one trg_clk period
# to the flops it clears and not checked for hold.
set_max_delay $trg_period -ignore_clock_latency -from [get_ports trg_rst_n]
set_false_path -hold -from [get_ports trg_rst_n]
set_max_delay $trg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Configuration and status crossings
# The toggle handshakes sample settled hold registers, so a crossing needs
# only a bound of one trg_clk period on its wire and no hold check.
set_max_delay $trg_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks trg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks trg_clk]
set_max_delay $trg_period -ignore_clock_latency -from [get_clocks trg_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks trg_clk] -to [get_clocks cfg_clk]
