set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# place_macro runs without -exact so that it moves the macro pins onto their routing tracks. At the
# planned places on the row grid, the park store's M4 pins lie 6 nm off track and have no access point.
foreach place $macro_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  set placed [[$block findInst $name] getLocation]
  puts [format "macro %s at %.3f %.3f, planned %.3f %.3f" $name [expr {[lindex $placed 0] / double($dbu)}] \
    [expr {[lindex $placed 1] / double($dbu)}] $x $y]
}

# halo around every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# empty gaps between pairs
foreach gap $gap_blockages {
  lassign $gap x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
