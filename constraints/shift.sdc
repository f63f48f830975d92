create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

create_clock -name scan_pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks scan_pclk]
set_clock_uncertainty -hold 8 [get_clocks scan_pclk]

# shift: scan_en is high and both resets are held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays and checks get twice the cell derate
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$memory]
}

# clock gates
# A gate's enable is checked at the gate's clock pin, which lies higher in the tree than the pins of its
# registers, so these checks form a path group of their own, reported and repaired apart.
group_path -name clock_gating -to [get_pins -hierarchical */ENA]

source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set scan_apb_arrival [at_mean_arrival scan_pclk]

# scan_clk: chains 0 to 14
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_in_core [get_ports "scan_in\[$chain\]"]
  lappend scan_out_core [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$scan_arrival -max 4000 $scan_in_core
set_input_delay {*}$scan_arrival -min 0 $scan_in_core
set_output_delay {*}$scan_arrival -max 4000 $scan_out_core
set_output_delay {*}$scan_arrival -min 0 $scan_out_core

# scan_clk: functional ports, held by the tester during shift
set core_inputs [get_ports {desc_tvalid desc_tdata[*] dec_tready pt_in_*}]
set core_outputs [get_ports {desc_tready dec_tvalid dec_tdata[*] pt_out_*}]
set_input_delay {*}$scan_arrival -max 4000 $core_inputs
set_input_delay {*}$scan_arrival -min 0 $core_inputs
set_output_delay {*}$scan_arrival -max 4000 $core_outputs
set_output_delay {*}$scan_arrival -min 0 $core_outputs

# scan_pclk: chain 15
set_input_delay {*}$scan_apb_arrival -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$scan_apb_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$scan_apb_arrival -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$scan_apb_arrival -min 0 [get_ports {scan_out[15]}]

# scan_pclk: control port, held by the tester during shift
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_pslverr apb_prdata[*]}]
set_input_delay {*}$scan_apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$scan_apb_arrival -min 0 $apb_inputs
set_output_delay {*}$scan_apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$scan_apb_arrival -min 0 $apb_outputs

# scan_clk and scan_pclk come from separate tester channels and no chain crosses between them. The
# functional crossings between the two domains go through synchronizers and held handshake data, and
# in shift the flops on them take their scan inputs, so the paths are bounded to one scan period, as
# in functional mode, and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_pclk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_pclk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_pclk] -to [get_clocks scan_clk]
