foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# supply straps cover the whole die, so they are left out to show the cells and signal wires
foreach {file width} $::env(FLOW_PICTURES) {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
}
