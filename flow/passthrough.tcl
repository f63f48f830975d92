# pass-through stages in fences over the middles of bank 2 and bank 5, so that the three segments
# between the west pins, the two stages and the east pins are 125 to 146 um long. Left to the placer, both stages
# sat near the west edge and every east output crossed some 300 um of the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set halo [expr {round(1.08 * $dbu)}]
set fill 0.35

proc macro_box {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no macro $name for the pass-through fences" }
  return [$inst getBBox]
}

# port bit of a stage register, from its name
proc stage_port {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^u_passthrough\.(stage1|stage2|pt_out)_(valid|data|keep|last|user)(\[[0-9]+\])?} $name -> stage field bit]} {
    return ""
  }
  set side [expr {$stage eq "stage1" ? "pt_in" : "pt_out"}]
  return [list $stage ${side}_$field$bit]
}

set row_box [macro_box $block {u_table.g_bank[0].u_bank.u_macro}]
set row_bottom [$row_box yMin]
set row_top [$row_box yMax]
set row_middle [expr {($row_bottom + $row_top) / 2}]

# registers of each stage and band; a bit goes to the band on the side of the macro row that its pins are on
set groups [dict create]
foreach inst [$block getInsts] {
  set found [stage_port [$inst getName]]
  if {$found eq ""} continue
  lassign $found stage port_name
  set stage [expr {$stage eq "stage1" ? 1 : 2}]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} { fail "pass-through register [$inst getName] has no port $port_name" }
  set band [expr {[[$port getBBox] yMin] > $row_middle ? "north" : "south"}]
  dict lappend groups "$stage $band" $inst
}
if {[dict size $groups] != 4} { fail "pass-through registers fall into [dict size $groups] groups, not 4" }

set fenced 0
foreach {key members} $groups {
  lassign $key stage band
  set over [macro_box $block [expr {$stage == 1 ? {u_table.g_bank[2].u_bank.u_macro} : {u_table.g_bank[5].u_bank.u_macro}}]]
  set centre [expr {([$over xMin] + [$over xMax]) / 2}]
  set width [expr {round(20.0 * $dbu)}]

  # rows enough for the registers at 35% fill, under the placement density of 40%
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows [expr {int(ceil($area / $fill / $width / $row_height))}]
  if {$band eq "north"} {
    set y0 [expr {$core_y + int(ceil(double($row_top + $halo - $core_y) / $row_height)) * $row_height}]
    set y1 [expr {$y0 + $rows * $row_height}]
  } else {
    set y1 [expr {$core_y + int(floor(double($row_bottom - $halo - $core_y) / $row_height)) * $row_height}]
    set y0 [expr {$y1 - $rows * $row_height}]
  }
  set x0 [expr {$centre - $width / 2}]

  set region [odb::dbRegion_create $block passthrough_stage${stage}_$band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] $y1
  set group [odb::dbGroup_create $region passthrough_stage${stage}_$band]
  foreach inst $members {
    $group addInst $inst
  }
  incr fenced [llength $members]
  puts [format "pass-through stage %d, %s band: %d registers in %.2f x %.2f um at x %.2f" $stage $band \
    [llength $members] [expr {double($width) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {double($x0) / $dbu}]]
}
if {$fenced != 1160} { fail "$fenced pass-through registers fenced, not 1160" }
