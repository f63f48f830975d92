# checks that end each layout run; with --no-guess the run also stops at any dropped constraint
# after the clock tree the port delays refer to a register clock pin, and the timed check then
# counts the unread inputs (desc_tdata[304:335], desc_tdata[300], apb_pprot) as untimed ends;
# those stages leave it to the sign-off constraint check. DRT-9910 (violations left after one
# call of the router) is let pass, since the route script calls it again and the end checks
# still count what is left. DRT-9890 names the M5 pad density rules of the technology LEF, which
# the router does not hold; density is judged by the DRC deck
switch $::env(FLOW_STAGE) {
  floorplan { check_run {power_grid clocked} }
  place { check_run {placement power_grid clocked timed} }
  cts { check_run -allow {STA-1556} {placement power_grid clocked} }
  route { check_run -allow {STA-1556 DRT-9910 DRT-9890} {placement power_grid clocked routed route_violations antennas} }
  final { check_run -allow {STA-1556} {placement power_grid clocked routed} }
}

# repair leaves the nets of ports under case analysis alone unless told (scan_en)
set ::repair_design_options {-case_ports}
