# global-route usage by region
proc region_congestion {regions report} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set dbu [$block getDbUnitsPerMicron]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set layers [lmap name {M2 M3 M4 M5 M6 M7} {[ord::get_db_tech] findLayer $name}]
  set out [open $report w]
  puts $out [format "%-12s %-6s %10s %10s %8s %9s" region layer capacity usage used overflow]
  foreach {name box} $regions {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set first_x [lsearch -integer -bisect $columns $x0]
    set last_x [lsearch -integer -bisect $columns [expr {$x1 - 1}]]
    set first_y [lsearch -integer -bisect $rows $y0]
    set last_y [lsearch -integer -bisect $rows [expr {$y1 - 1}]]
    foreach layer $layers {
      set capacity 0
      set usage 0
      set overflow 0
      for {set x [expr {max($first_x, 0)}]} {$x <= $last_x} {incr x} {
        for {set y [expr {max($first_y, 0)}]} {$y <= $last_y} {incr y} {
          set cell_capacity [$grid getCapacity $layer $x $y]
          set cell_usage [$grid getUsage $layer $x $y]
          set capacity [expr {$capacity + $cell_capacity}]
          set usage [expr {$usage + $cell_usage}]
          if {$cell_usage > $cell_capacity} { set overflow [expr {$overflow + $cell_usage - $cell_capacity}] }
        }
      }
      set used [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
      puts $out [format "%-12s %-6s %10.0f %10.0f %7.1f%% %9.0f" $name [$layer getName] $capacity $usage $used $overflow]
    }
  }
  close $out
}
