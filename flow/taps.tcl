tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cells in a pin channel take its tracks from the macro pins and the wires between the bands. The
# placer had filled the centre channel to 41% with compare, table and write queue cells from the
# crowded middle of the south band, and its M3 to 71% of the tracks. Every second pair of rows in a
# channel is blocked, which halves the cells that the placer's density target lets in; the
# legalizer treats a partial blockage as a full one, so the rows are blocked outright. The
# blockages leave out the columns of the channel's taps and endcaps, which may not lie under one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pair [expr {2 * round(0.27 * $dbu)}]
foreach channel $channels {
  lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set columns {}
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend columns [list [$box xMin] [$box xMax]]
  }
  set spans {}
  set left $x0
  foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column tap_x0 tap_x1
    if {$tap_x0 > $left} { lappend spans [list $left $tap_x0] }
    set left [expr {max($left, $tap_x1)}]
  }
  if {$left < $x1} { lappend spans [list $left $x1] }
  for {set y [expr {$y0 + $row_pair}]} {$y + $row_pair <= $y1} {incr y [expr {2 * $row_pair}]} {
    foreach span $spans {
      odb::dbBlockage_create $block [lindex $span 0] $y [lindex $span 1] [expr {$y + $row_pair}]
    }
  }
}
