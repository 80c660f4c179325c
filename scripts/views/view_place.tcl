# Top placed with the tile's abstract

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set handoff $::env(HANDOFF)

# Read the top's placement against the tile's abstract
# read_def stops on a tile pin that the abstract lacks.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $handoff/htf_tile/htf_tile.lef
read_def $::env(TOP_DEF)

# Check each tile's box and connected pins against the abstract
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "htf_tile"} {
    continue
  }
  incr tiles
  set box [$inst getBBox]
  if {[$box getDX] != [$master getWidth] || [$box getDY] != [$master getHeight]} {
    error "[$inst getName] covers [$box getDX] x [$box getDY], the abstract [$master getWidth] x [$master getHeight]"
  }
  set open 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      incr open
    }
  }
  puts "view_place: [$inst getName] at [$box xMin] [$box yMin], [$inst getOrient], [llength [$inst getITerms]] pins, $open signal pins unconnected"
}
if {$tiles != 4} {
  error "expected four htf_tile instances, found $tiles"
}
puts "view_place: the top's placement reads against the tile's abstract"
