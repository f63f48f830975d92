foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_FINAL)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_thread_count $::env(FLOW_THREADS)

# one corner per session, because with several corners loaded the fast view takes the slow
# clock-to-output
set name $::env(FLOW_OUT)/$::env(FLOW_TOP)
write_timing_model -library_name $::env(FLOW_TOP)_$::env(VIEW_CORNER) ${name}_$::env(VIEW_CORNER).lib
puts "wrote ${name}_$::env(VIEW_CORNER).lib"

# the logical netlist leaves out fill, decap, tap and end cells, which have no function
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $name.lef
  puts "wrote $name.lef"
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical ${name}_logic.v
  puts "wrote ${name}_logic.v without [llength $physical] physical-only cell types"
}
