# Wrap-link names without escape marks (nerite_htf)
#
# Sourced by the timing repair's sessions (ECO_LOAD_TCL) and before the
# final report (finish/final_report.tcl).
#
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
puts "rename_wrap: renamed $renamed wrap-link nets and buffers"
