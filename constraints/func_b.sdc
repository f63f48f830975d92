create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 28.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8.4 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# scan_en is tied low in functional mode, so the scan multiplexers pass only functional data
set_case_analysis 0 [get_ports scan_en]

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
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_clk]

# core_clk: descriptors
set_input_delay {*}$core_arrival -max 355.0 [get_ports {desc_tvalid desc_tdata[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {desc_tvalid desc_tdata[*]}]
# desc_tready goes back to the parser, which is given the same share of the period as its outputs
set_output_delay {*}$core_arrival -max 355.0 [get_ports desc_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports desc_tready]

# core_clk: decisions
# 445.1 ps rather than 445 ps, because the port budget is 50.07% of the period (445.02 ps at 888.8 ps)
set_output_delay {*}$core_arrival -max 445.1 [get_ports {dec_tvalid dec_tdata[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {dec_tvalid dec_tdata[*]}]
# dec_tready comes from the dispatcher, which is given the same share of the period as its inputs
set_input_delay {*}$core_arrival -max 445.1 [get_ports dec_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports dec_tready]

# core_clk: payload pass-through
set_input_delay {*}$core_arrival -max 400.0 [get_ports pt_in_*]
set_input_delay {*}$core_arrival -min 0 [get_ports pt_in_*]
set_output_delay {*}$core_arrival -max 400.0 [get_ports pt_out_*]
set_output_delay {*}$core_arrival -min 0 [get_ports pt_out_*]

# core_clk: scan chains 0 to 14
# the scan ports carry no functional data and are timed like the pass-through so that no port is left open
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_in_core [get_ports "scan_in\[$chain\]"]
  lappend scan_out_core [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 400.0 $scan_in_core
set_input_delay {*}$core_arrival -min 0 $scan_in_core
set_output_delay {*}$core_arrival -max 400.0 $scan_out_core
set_output_delay {*}$core_arrival -min 0 $scan_out_core

# apb_clk: control port
set_input_delay {*}$apb_arrival -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {apb_pready apb_pslverr apb_prdata[*]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {apb_pready apb_pslverr apb_prdata[*]}]

# apb_clk: scan chain 15, with the same share of its period as chains 0 to 14
set_input_delay {*}$apb_arrival -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[15]}]

# core_clk and apb_clk are asynchronous. Every crossing goes through a two-flop synchronizer or a toggle
# handshake whose data is held until the toggle is seen, so the path is bounded to one core period and
# its hold check, which has no meaning between unrelated edges, is removed.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# rst_n and presetn are asserted asynchronously and released through reset synchronizers in both
# domains, so they are bounded to one core period and have no hold check
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival 0 [get_ports presetn]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
