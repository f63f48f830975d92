foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)

# the first pass-through register behind pt_in_data[0]
set target ""
foreach pin [get_fanout -from [get_ports {pt_in_data[0]}] -endpoints_only -trace_arcs all] {
  set cell [get_cells -of_objects $pin]
  if {[get_pins -quiet -of_objects $cell -filter "name == CLK"] ne ""} {
    set target [get_pins -of_objects $cell -filter "name == CLK"]
    break
  }
}
if {$target eq ""} { error "no register found behind pt_in_data\[0\]" }

# four delay cells, well over the 30 ps allowed
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $target -buffer_name skew_delay -net_name skew_net
}
puts "delayed the clock of [get_full_name $target]"
write_db $::env(SKEW_BAD_DB)
