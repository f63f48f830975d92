source $::env(FLOW_DIR)/read_design.tcl
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)
check_constraints $::env(FLOW_OUT)/floorplan_constraints.rpt

source $::env(FLOW_PLAN)

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# signal routing stays on M2 to M7, and M1 is left to the cell pins
set_routing_layers -signal M2-M7 -clock M4-M7

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/taps.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

check_macros
check_supplies

write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
