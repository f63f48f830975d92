# checks that end each layout run
# timed is left out from the clock tree on, because the port delays then refer to a register clock
# pin and the unread inputs (desc_tdata[304:335], desc_tdata[300], apb_pprot) count as untimed ends.
# Those stages leave them to the sign-off constraint check.
# DRT-9910 (violations left after one router call) passes because the route script calls the router
# again and the end checks count what is left. DRT-9890 names the M5 pad density rules of the
# technology LEF, which the router does not hold, and the DRC deck judges density.
switch $::env(FLOW_STAGE) {
  floorplan { check_run {power_grid clocked} }
  place { check_run {placement power_grid clocked timed} }
  cts { check_run -allow {STA-1556} {placement power_grid clocked} }
  route { check_run -allow {STA-1556 DRT-9910 DRT-9890} {placement power_grid clocked routed route_violations antennas} }
  final { check_run -allow {STA-1556} {placement power_grid clocked routed} }
  vt_recovery { check_run -allow {STA-1556} {placement power_grid clocked routed} }
  leakage { check_run {placement routed} }
  hold_trace { check_run {placement routed} }
  hold_scene { check_run {placement routed} }
  hold_removal { check_run -allow {STA-1556 DRT-9910 DRT-9890} {placement power_grid clocked routed route_violations antennas} }
}

# repair leaves the nets of ports under case analysis alone unless told (scan_en)
set ::repair_design_options {-case_ports}
