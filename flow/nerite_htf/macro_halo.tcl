# nerite_htf macro halos

# Keep standard cells off the edges of the tiles and the SRAMs
# The halos are added after the macro placer, which counts hard blockages
# against the core and then reports that the cells do not fit (MPL-0065).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [expr {[$master getName] eq "htf_tile" ? 2.0 : 5.0}]
  set margin [expr {round($halo * $dbu)}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
