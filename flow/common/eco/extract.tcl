# Extraction for the timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
if {[env_var_exists_and_non_empty ECO_LOAD_TCL]} {
  source $::env(ECO_LOAD_TCL)
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Scale the capacitance as sign-off does
# The kit's rules are nominal, and sign-off takes maximum and minimum RC as
# the nominal capacitance times 1.12 and 0.88. On the tile's worst path the
# signed-off loads came out 11 to 12% above the flow's nominal ones (run
# R09).
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_SPEF).slow.spef
set factor [expr {0.88 / 1.12}]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(ECO_SPEF).fast.spef
puts "extract: wrote $::env(ECO_SPEF).slow.spef and .fast.spef"
