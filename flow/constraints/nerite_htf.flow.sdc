# nerite_htf constraints for the flow

# Functional constraints with the scan enable left free, so that repair
# also sees the shift paths
source $::env(FLOW_DIR)/constraints/nerite_htf.func.sdc

# Scan enable at the cfg_clk flops
# The tester holds scan_en steady for many cycles around a change, so the
# flow times it against each domain's own clock and cuts the pairing with
# the other clock. Sign-off's functional mode holds scan_en low instead.
set scan_enable [get_ports scan_en]
set_input_delay {*}$cfg_outside -max [expr {0.3 * $cfg_period}] -add_delay $scan_enable
set_input_delay {*}$cfg_outside -min 0.0 -add_delay $scan_enable
set_false_path -from [get_clocks trg_clk] -through $scan_enable -to [get_clocks cfg_clk]
set_false_path -from [get_clocks cfg_clk] -through $scan_enable -to [get_clocks trg_clk]

# Scan enable at the trg_clk flops
# scan_en changes only in shift mode, whose clock period is 40 ns. Sign-off's
# functional mode holds it low by case analysis and its shift mode times it
# at 40 ns. The flow gives these paths four trg_clk cycles, the most within
# 40 ns, so that repair does not chase them at 8.333 ns (up to -2.9 ns to the
# clock gates' test enables across the die, run R13).
set_multicycle_path 4 -setup -from $scan_enable -to [get_clocks trg_clk]
set_multicycle_path 3 -hold -from $scan_enable -to [get_clocks trg_clk]
