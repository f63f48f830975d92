foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# parasitics, best available first
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics spef
} elseif {$routed} {
  # extracted once for all sessions of a run
  set spef [file dirname $::env(SKEW_OUT)]/extracted.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

# port groups without clocks, resets and scan
set groups {
  desc {desc_tvalid desc_tdata[*] desc_tready}
  dec {dec_tvalid dec_tdata[*] dec_tready}
  pt {pt_in_* pt_out_*}
  apb {apb_*}
}

# register clock pins behind a set of pins
proc register_clock_pins {pins} {
  global block
  set found {}
  foreach cell [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]] {
    if {$cell eq ""} continue
    set master [[$block findInst $cell] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      if {[get_property $pin is_register_clock]} { lappend found $pin }
    }
  }
  return $found
}

set out [open $::env(SKEW_OUT) w]
puts $out "corner $::env(SKEW_CORNER) mode $::env(SKEW_MODE) parasitics $parasitics db $::env(SKEW_DB)"
foreach {group patterns} $groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set ends {}
  if {[llength $inputs]} {
    set ends [get_fanout -from $inputs -endpoints_only -trace_arcs all]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -trace_arcs all]
  }
  set registers [register_clock_pins $ends]
  puts "$group: [llength $inputs] inputs, [llength $outputs] outputs, [llength $registers] registers"
  foreach pin $registers {
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    puts $out "$group [expr {$clocks eq "" ? "-" : $clocks}] [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
}
close $out
