# Extraction for the timing repair, in a session of its own
#
# OpenRCX rewrites the wires of the database it extracts, and the detailed
# router then could not read them back (DRT-1010 on untouched nets, and
# nearly a million violations in its first iteration), so the repair's own
# session never extracts. This one loads ECO_EXTRACT_DB from the results
# folder, extracts it with the kit's rules, and writes ECO_SPEF.slow.spef
# and ECO_SPEF.fast.spef.
#
# The kit's rules are nominal. Sign-off times the slow corner with maximum
# RC and the fast corner with minimum RC, which it takes as the nominal
# capacitance times 1.12 and 0.88 (its corners note); on the tile's worst
# path its loads came out 11 to 12% above the flow's nominal ones (run
# R09). The capacitance is scaled the same way here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
# The level's own fix-ups after loading (ECO_LOAD_TCL), in every session
if {[env_var_exists_and_non_empty ECO_LOAD_TCL]} {
  source $::env(ECO_LOAD_TCL)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_SPEF).slow.spef
set factor [expr {0.88 / 1.12}]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(ECO_SPEF).fast.spef
puts "extract: wrote $::env(ECO_SPEF).slow.spef and .fast.spef"
