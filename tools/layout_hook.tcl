# checks that end each layout run; with --no-guess the run also stops at any dropped constraint
switch $::env(FLOW_STAGE) {
  floorplan { check_run {power_grid clocked} }
  place { check_run {placement power_grid clocked timed} }
  route { check_run {placement power_grid clocked timed} }
}

# repair leaves the nets of ports under case analysis alone unless told (scan_en)
set ::repair_design_options {-case_ports}
