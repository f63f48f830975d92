source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# The functional constraints hold scan_en by case analysis, so timing reads no transition on its tree,
# while the sign-off judges that tree's slew against the limits. The rounds lift the case analysis,
# so that they see the tree's slew on the routed wires and repair it.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
if {[info exists ::env(FLOW_ECO_HOOK)]} { source $::env(FLOW_ECO_HOOK) }
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

if {[info procs eco_round] eq ""} { fail "no eco_round procedure: the ECO hook defines how a round repairs and routes" }

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# the A-step's threshold recovery leaves RVT cells, whose gaps need RVT fillers
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R}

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

# every round counts its own changes, so an instance that two rounds touch counts twice
set start [instance_state $block]
set instances [dict size $start]
set limit [expr {int(floor($instances * $::env(ECO_TOUCH_PERCENT) / 100.0))}]
puts "eco start: $instances instances, at most $limit touched over all rounds"

set record [open $::env(FLOW_OUT)/rounds.csv w]
puts $record "round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct"
lassign [timing_figures $rules $::env(FLOW_OUT)/eco.spef] wns tns hold
puts $record [format "0,%.1f,%.1f,%.1f,%.2f,0,0,0,0,0,0,0,0.00" $wns $tns $hold [slvt_percent $start]]
flush $record

remove_fillers
set total 0
# repair rounds
set setup_margin $::env(ECO_SETUP_MARGIN)
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set slew_ok [expr {[sta::max_slew_check_slack_limit] >= 0}]
  if {$wns >= $setup_margin && $hold >= $::env(ECO_HOLD_MARGIN) && $slew_ok} break
  set before [instance_state $block]
  eco_round $rules $setup_margin $::env(ECO_HOLD_MARGIN)
  set after [instance_state $block]
  set counts [changes $before $after]
  set touched 0
  foreach kind {added removed resized swapped moved} { incr touched [dict get $counts $kind] }
  incr total $touched
  lassign [timing_figures $rules $::env(FLOW_OUT)/eco.spef] wns tns hold
  puts $record [format "%d,%.1f,%.1f,%.1f,%.2f,%d,%d,%d,%d,%d,%d,%d,%.2f" $round $wns $tns $hold [slvt_percent $after] \
    {*}[dict values $counts] $touched $total [expr {100.0 * $total / $instances}]]
  flush $record
  puts "eco round $round: setup $wns ps, tns $tns ps, hold $hold ps, $touched instances touched, $total in all"
  if {$total > $limit} {
    close $record
    fail "eco rounds touched $total instances, over the $limit allowed"
  }
  if {$touched == 0} break
}
close $record
set_case_analysis 0 [get_ports scan_en]

filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(FLOW_OUT)/eco.odb
