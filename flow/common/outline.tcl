# Die outline queries

# Return the die's box and the notch's inner corner in um, as
# {xmin ymin xmax ymax notch_x notch_y}. A rectangular die has its corner at
# the northeast corner of the box.
proc die_outline {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set box [$block getDieArea]
  set xmin [expr {[$box xMin] / $dbu}]
  set ymin [expr {[$box yMin] / $dbu}]
  set xmax [expr {[$box xMax] / $dbu}]
  set ymax [expr {[$box yMax] / $dbu}]
  set notch_x $xmax
  set notch_y $ymax
  set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [expr {[$point getX] / $dbu}]
    set y [expr {[$point getY] / $dbu}]
    if {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax} {
      set notch_x $x
      set notch_y $y
    }
  }
  return [list $xmin $ymin $xmax $ymax $notch_x $notch_y]
}
