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

source $::env(FLOW_DIR)/eco_counts.tcl

# every round counts its own changes, so an instance that two rounds touch counts twice
set start [instance_state $block]
set instances [dict size $start]
set limit [expr {int(floor($instances * $::env(ECO_TOUCH_PERCENT) / 100.0))}]
# a stage before these rounds in the same step counts against the same budget, from its record
set earlier 0
if {[info exists ::env(ECO_EARLIER_RECORD)]} {
  set channel [open $::env(ECO_EARLIER_RECORD)]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set column [lsearch -exact [split [lindex $lines 0] ,] touched_total]
  set earlier [lindex [split [lindex $lines end] ,] $column]
  if {$column < 0 || [llength $lines] < 2 || ![string is integer -strict $earlier]} {
    fail "no touched total in $::env(ECO_EARLIER_RECORD)"
  }
}
puts "eco start: $instances instances, at most $limit touched over all rounds, $earlier of them before these rounds"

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
  if {$total + $earlier > $limit} {
    close $record
    fail "eco rounds touched $total instances and the stages before them $earlier, over the $limit allowed"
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
