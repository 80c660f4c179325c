# Before the top's final report (PRE_FINAL_REPORT_TCL, set by the Makefile)
#
# The die's notch is held by routing obstructions that the database marks
# as its own. The flow's final report deletes every obstruction before it
# writes the DEF, and stops on those (ODB-1111). Clearing the mark lets it
# go on; the die outline itself stays in the database and the DEF, and the
# notch holds no cell or wire.
set cleared 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr cleared
  }
}
puts "final_report: released $cleared notch obstructions"

# The wrap links' escaped names, renamed as for the timing repair
source $::env(FLOW_DIR)/nerite_htf/eco/rename_wrap.tcl
