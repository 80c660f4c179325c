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

# The tile's Metal4 obstruction
# The top was placed and routed with a copy of the tile's view without its
# Metal4 obstruction and with an obstruction of its own over each tile
# (tile_route_lef.tcl, macro_halo.tcl), and sign-off's macros check found
# the tile in the database differing from its hand-off view (run R14). The
# view's Metal4 obstruction is put back into the tile's master, so that the
# final database holds the tile as handed off.
set tile_lef $::env(TILE_RESULTS)/htf_tile.lef
set channel [open $tile_lef]
set text [read $channel]
close $channel
set obs [string first "\n  OBS" $text]
if {$obs < 0 || ![regexp -start $obs {\n\s*LAYER Metal4 ;\n\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $text -> x1 y1 x2 y2]} {
  error "final_report: no Metal4 obstruction in $tile_lef"
}
set master [[ord::get_db] findMaster htf_tile]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set present 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $metal4} { set present 1 }
}
if {!$present} {
  odb::dbBox_create $master $metal4 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts "final_report: tile master takes its Metal4 obstruction back ($x1 $y1 $x2 $y2)"
}
