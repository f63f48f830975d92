# checks that end the ECO run, as after routing
check_run -allow {STA-1556 DRT-9910 DRT-9890} {placement power_grid clocked routed route_violations antennas}

# logic changes are turned off, so that a round changes only sizes, thresholds, buffers and places,
# and a round that makes timing worse is taken back. Antennas are skipped because the kit has no
# antenna rules, which the antenna check would stop on. The slew margin is the one that placement
# and routing repair with: without it one pin of the A-step layout read 327 ps at sign-off, against
# the limit of 320 ps.
proc eco_round {rules setup_margin hold_margin} {
  repair_routed_timing -rounds 1 -skip_antennas -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_pin_swap -skip_gate_cloning -skip_remap -copy_registers off} \
    -design_args [list -slew_margin 10 {*}$::repair_design_options] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
}
