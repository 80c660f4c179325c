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

# Nets that share a cell's name
# The clock balance names each delay cell and the net that it drives alike
# (clock_delay_feeder_0 with a number appended to both), and the numbers
# meet (run R14). Yosys then refuses the netlist ("Cannot
# add cell ... because a signal with the same name was already created"),
# and the SPEF reader cannot tell the net from the cell (STA-1652). Each
# such net takes the suffix _net before the netlist, DEF and SPEF are
# written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  set index 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new "${name}_net$index"
    incr index
  }
  $net rename $new
  incr renamed
}
puts "final_report: renamed $renamed nets that shared a cell's name"
