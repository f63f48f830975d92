# master and place by instance
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    dict set state [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $state
}

# a swap keeps the cell and changes its threshold voltage, a resize changes the cell
proc cell_name {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} cell
  return $cell
}

proc changes {before after} {
  set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    lassign $state master x y
    if {$master ne $old_master} {
      if {[cell_name $master] eq [cell_name $old_master]} {
        dict incr counts swapped
      } else {
        dict incr counts resized
      }
    } elseif {$x != $old_x || $y != $old_y} {
      dict incr counts moved
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { dict incr counts removed }
  }
  return $counts
}

proc slvt_percent {state} {
  set slvt 0
  dict for {name value} $state {
    if {[string match *_ASAP7_75t_SL [lindex $value 0]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / [dict size $state]}]
}

proc timing_figures {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  return [list [expr {[sta::worst_slack -max] * 1.0}] [expr {[sta::total_negative_slack -max] * 1.0}] \
    [expr {[sta::worst_slack -min] * 1.0}]]
}
