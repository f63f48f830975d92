source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(FLOW_CTS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# region usage is read from a first route that keeps no capacity back, because the router counts
# a reserved track as a used one
source $::env(FLOW_PLAN)
source $::env(FLOW_DIR)/congestion.tcl
lassign $macro_row row_x0 row_bottom row_x1 row_top
set regions {}
set index 0
foreach channel $channels {
  lappend regions channel_$index $channel
  incr index
}
lassign $core_area core_x0 core_y0 core_x1 core_y1
lappend regions south_band [list $core_x0 $core_y0 $core_x1 $row_bottom]
lappend regions macro_row [list $core_x0 $row_bottom $core_x1 $row_top]
lappend regions north_band [list $core_x0 $row_top $core_x1 $core_y1]
global_route -congestion_report_file $::env(FLOW_OUT)/overflow_demand.rpt
region_congestion $regions $::env(FLOW_OUT)/congestion.rpt

# global routing keeps capacity back on every layer, and more in a strip outside each macro's pin
# edge. Without it the detailed router left shorts on M5 and M6 where the read data of banks 2 and 3
# leaves their pin edges, though global routing showed no overflow there.
set_global_routing_layer_adjustment M2-M7 0.1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set strip [list $x0 $y0 [expr {$x0 + 4.0}] $y1]
  } else {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set strip [list [expr {max($x1 - 4.0, 0.0)}] $y0 $x1 $y1]
  }
  foreach layer {M4 M5 M6} {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.4
  }
}

global_route -congestion_report_file $::env(FLOW_OUT)/overflow.rpt -verbose
region_congestion $regions $::env(FLOW_OUT)/congestion_reserved.rpt

estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/global_setup.rpt

# repair on the global routes
# The scan_en tree is held constant by case analysis, so this is the last repair that sees its
# slew: the routed repairs after it read no transition there. Its margin leaves room for the
# detailed routes. With a margin of 10% one scan_en net of the gated layout read 344 ps on the
# final extraction, against the 320 ps limit.
global_route -start_incremental
repair_design -slew_margin 20 {*}$::repair_design_options
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/overflow_repaired.rpt

estimate_parasitics -global_routing
puts "global route, repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_antennas -ratio_margin 10
write_db $::env(FLOW_OUT)/global_routed.odb

proc count_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# the pin edges of banks 2 and 3 can leave a few violations after one call, and a second call goes
# on from the wires that the first left
for {set call 1} {$call <= 2} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(FLOW_OUT)/route_drc.rpt
  set violations [count_violations $::env(FLOW_OUT)/route_drc.rpt]
  puts "detailed route call $call: $violations violations"
  if {$violations == 0} break
}

# decap cells are left out of the fill, because they can break spacing to the routed wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

write_db $::env(FLOW_OUT)/routed.odb
write_def $::env(FLOW_OUT)/routed.def
