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

# The wrap links' buffers and nets took their names from bus bits, with the
# bits' escape marks kept (halo_wrap_halo_lo_out\_18\__8_net). The SPEF
# reader stops on those (STA-1670), so they are renamed without the marks
# before the netlist, the DEF and the SPEF are written.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match "halo_wrap_*" $name] && [string first "\\" $name] >= 0} {
    $net rename [string map {"\\" ""} $name]
    incr renamed
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "halo_wrap_*" $name] && [string first "\\" $name] >= 0} {
    $inst rename [string map {"\\" ""} $name]
    incr renamed
  }
}
puts "final_report: renamed $renamed wrap-link nets and buffers"
