set out $env(SYNTH_OUT)
set top $env(SYNTH_TOP)

set_thread_count $env(SYNTH_THREADS)
read_liberty $env(SYNTH_LIBS)
read_lef $env(SYNTH_LEFS)

# flops map to DFFHQN, which have scan twins. SDFH, ICG and the smallest drives are kept for later steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# LVT is the main threshold, so RVT is barred here and SLVT is kept off the registers and tie cells
set_dont_use {*_ASAP7_75t_R}
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

set includes [concat {*}[lmap dir $env(SYNTH_INCLUDES) {list -include $dir}]]
read_rtl -top $top {*}$includes {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages
write_netlist -flat -paths $out/$top.v

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out/checks.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
