source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(FLOW_PLACED)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -allow_congestion -congestion_report_file $::env(FLOW_OUT)/overflow.rpt -verbose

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
region_congestion $regions $::env(FLOW_OUT)/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format summary -digits 1 > $::env(FLOW_OUT)/setup_ends.rpt
write_db $::env(FLOW_OUT)/routed.odb
