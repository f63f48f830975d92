source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(FLOW_FLOORPLAN)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# every switching port gets its own buffer beside the port, so that the port budgets see one known
# driver and load
buffer_ports -inputs -outputs

source $::env(FLOW_DIR)/passthrough.tcl

# the placer does no buffering or sizing of its own while it spreads, so that the buffer trees are
# built by the repairs below on the final places. Its own pass had put in 12,058 buffers and
# inverters, of which the setup repair took out some 3,500 again.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(FLOW_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

# scan_en is held by case analysis but still needs a buffer tree, and the hook may add the repair
# option for such nets. The slew margin leaves room for the routed wires, which took the far end of
# the scan_en tree from the limit to 2% over it.
if {![info exists ::repair_design_options]} { set ::repair_design_options {} }
repair_design -slew_margin 10 {*}$::repair_design_options
repair_timing -setup
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_scan_enable

check_constraints $::env(FLOW_OUT)/place_constraints.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format summary -digits 1 > $::env(FLOW_OUT)/setup_ends.rpt
report_design_area

write_db $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
write_verilog $::env(FLOW_OUT)/placed.v

