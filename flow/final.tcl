source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(FLOW_ROUTED)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)

set name $::env(FLOW_OUT)/$::env(FLOW_TOP)
write_db $name.odb
write_def $name.def
write_verilog $name.v
write_verilog -include_pwr_gnd $name.pg.v

# one extraction for both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $name.spef
read_spef -corner slow $name.spef
read_spef -corner fast $name.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/hold.rpt
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format summary -digits 1 > $::env(FLOW_OUT)/setup_ends.rpt
report_design_area
