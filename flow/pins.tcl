foreach region $pin_regions {
  lassign $region pattern place
  set names [lmap port [get_ports $pattern] {get_name $port}]
  set_io_pin_constraint -pin_names $names -region $place
}

# east and west pins are on M6, which runs over the macro row, as the pass-through does
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2
