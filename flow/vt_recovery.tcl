# leakage at the typical corner, alone in its session
if {$::env(FLOW_STAGE) eq "leakage"} {
  source $::env(FLOW_DIR)/checks.tcl
  if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(RECOVERY_TYPICAL_LIBS) {
    read_liberty $lib
  }
  read_db $::env(RECOVERY_DB)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RECOVERY_SPEF)
  set_thread_count $::env(FLOW_THREADS)

  # leakage depends on the state probabilities only, which stay at the default of the inputs
  set_power_activity -input -activity 0.1 -duty 0.5
  with_output_to_variable text { report_power -digits 4 }
  puts $text
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    fail "no total in the power report"
  }
  puts [format "leakage: %.4f mW at TT" [expr {$leakage * 1e3}]]
  exit
}

source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(FLOW_ROUTED)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set port_margin $::env(RECOVERY_PORT_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set slew_limit $::env(RECOVERY_SLEW_LIMIT)

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc ends_below {side corner limit} {
  llength [find_timing_paths -path_delay $side -corner $corner -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1]
}

proc figures {} {
  global block setup_margin hold_margin
  set result [dict create]
  foreach corner {slow fast} {
    dict set result setup_$corner [worst_slack -corner $corner -max]
    dict set result hold_$corner [worst_slack -corner $corner -min]
  }
  dict set result setup_tns [total_negative_slack -corner slow -max]
  dict set result setup_ends [ends_below max slow $setup_margin]
  dict set result hold_ends [expr {[ends_below min slow $hold_margin] + [ends_below min fast $hold_margin]}]
  dict set result slew_ratio [sta::max_slew_check_slack_limit]
  dict set result capacitance_ratio [sta::max_capacitance_check_slack_limit]
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr counts $flavour }
  }
  dict set result cells $counts
  return $result
}

proc report_figures {label result} {
  set counts [dict get $result cells]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%s: setup %.1f ps (tns %.1f, %d ends under the margin) at slow, %.1f ps at fast;\
    hold %.1f ps at slow, %.1f ps at fast (%d ends under the margin); slew ratio %.3f, capacitance ratio %.3f" \
    $label [dict get $result setup_slow] [dict get $result setup_tns] [dict get $result setup_ends] \
    [dict get $result setup_fast] [dict get $result hold_slow] [dict get $result hold_fast] [dict get $result hold_ends] \
    [dict get $result slew_ratio] [dict get $result capacitance_ratio]]
  puts [format "%s: %d cells, %d SLVT (%.2f%%), %d LVT, %d RVT" $label $cells [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R]]
}

proc arc_signature {lib_cell} {
  set signature {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    foreach arc [$arc_set timing_arcs] {
      lappend signature "[[$arc_set from] bus_name] [[$arc_set to] bus_name] [$arc from_edge_name] [$arc to_edge_name]"
    }
  }
  lsort $signature
}

# the next threshold up, if the kit has it on the same footprint: the same outline and the same
# pin shapes, so that the routes still land on every pin. The kit's FF RVT views of the XOR,
# XNOR and half adder cells have other arcs than their SS views, which the fast corner would pass
# by, so a cell whose arcs differ between corners is not taken.
set footprints [dict create]
proc higher {master} {
  global db footprints
  set name [$master getName]
  if {[dict exists $footprints $name]} { return [dict get $footprints $name] }
  set target ""
  if {[regexp {^(.+_ASAP7_75t_)(SL|L)$} $name -> base flavour]} {
    set other [$db findMaster $base[dict get {SL L L R} $flavour]]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
      set target $other
      foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL" || [[$mterm getBBox] ll] ne [[$twin getBBox] ll] || [[$mterm getBBox] ur] ne [[$twin getBBox] ur]} {
          set target ""
          break
        }
      }
    }
  }
  if {$target ne ""} {
    set signatures [lmap lib_cell [get_lib_cells */[$target getName]] {arc_signature $lib_cell}]
    if {[llength [lsort -unique $signatures]] != 1} { set target "" }
  }
  dict set footprints $name $target
  return $target
}

proc output_pins {name} {
  get_pins -of_objects [get_cells $name] -filter "direction == output"
}

# the worst setup slack through the cell and the worst slew on the pins that it drives
proc cell_state {name} {
  set slack 1e30
  set slew 0
  foreach pin [output_pins $name] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set slack [expr {min($slack, [get_property $pin slack_max])}]
    foreach load [get_pins -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
  }
  return [list $slack $slew]
}

# cells between a port and the first register or SRAM, found through the netlist both ways
proc port_path_cells {} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set frontier [list $net]
    while {[llength $frontier]} {
      set next {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          if {$output != [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [dict exists $found [$inst getName]]} continue
          dict set found [$inst getName] 1
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL"} continue
            if {($output && [$other isInputSignal]) || (!$output && [$other isOutputSignal])} { lappend next [$other getNet] }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# cells that may move up: kit cells with a higher flavour, timed by the constraints, not fixed,
# and with no pin on the clock network, which leaves out the tree, the registers and latches, and
# whatever drives a clock pin. Cells on port paths keep a wider margin, because their nets are
# long and the layout tool's extraction reads them fast: on the B-step of 64125bb sign-off timed
# the port paths up to 10.2 ps slower than the tool did, against 6.3 ps on all other paths.
set port_cells [port_path_cells]
puts "recovery: [dict size $port_cells] cells on port paths, kept at $port_margin ps"
proc margin_of {name} {
  global port_cells port_margin setup_margin
  expr {[dict exists $port_cells $name] ? $port_margin : $setup_margin}
}
proc candidates {flavour} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_$flavour [$master getName]] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {[$inst isDoNotTouch] || [higher $master] eq ""} continue
    set name [$inst getName]
    set pins [get_pins -of_objects [get_cells $name]]
    if {[lsearch -exact [lmap pin $pins {sta::is_clock $pin}] 1] >= 0} continue
    set slack [lindex [cell_state $name] 0]
    if {$slack < 1e20 && $slack >= [margin_of $name]} { lappend found [list $slack $name] }
  }
  lsort -real -decreasing -index 0 $found
}

proc swap {name master} {
  global block
  [$block findInst $name] swapMaster $master
}

set spef $out/recovery.spef
extract $spef
set start [figures]
report_figures "before recovery" $start

# a batch is taken back in part where a swapped cell falls under the margins, and whole where the
# design does. No cell leaves the setup margin, so the ends that the ECO after this stage has to
# repair are the ones it had before.
set floor_setup [expr {[dict get $start setup_slow] - 0.01}]
set floor_tns [expr {[dict get $start setup_tns] - 0.01}]
set floor_hold_slow [expr {min([dict get $start hold_slow], $hold_margin) - 0.01}]
set floor_hold_fast [expr {min([dict get $start hold_fast], $hold_margin) - 0.01}]
set floor_slew [expr {min([dict get $start slew_ratio], 0.1)}]
set floor_capacitance [expr {min([dict get $start capacitance_ratio], 0.1)}]

set record [open $out/recovery.csv w]
puts $record "step,batch_size,tried,kept,taken_back,batches_undone,setup_ps,hold_fast_ps"
set swaps [open $out/swaps.tsv w]
set kept_total 0
foreach {flavour} {SL L} {
  foreach size $::env(RECOVERY_BATCHES) {
    set tried 0
    set kept 0
    set taken_back 0
    set undone 0
    set list [candidates $flavour]
    for {set first 0} {$first < [llength $list]} {incr first $size} {
      set batch {}
      foreach entry [lrange $list $first [expr {$first + $size - 1}]] {
        set name [lindex $entry 1]
        set master [[$block findInst $name] getMaster]
        lappend batch [list $name $master [higher $master]]
        swap $name [higher $master]
      }
      incr tried [llength $batch]

      # all states are read before any cell goes back, so that timing is updated once a round. A
      # cell taken back loads its driver more, which can push a kept neighbour under the margin,
      # so the kept ones are read again.
      set held $batch
      for {set round 0} {$round < 4} {incr round} {
        set failed {}
        set kept_now {}
        foreach entry $held {
          lassign [cell_state [lindex $entry 0]] slack slew
          if {$slack < [margin_of [lindex $entry 0]] || $slew > $slew_limit} {
            lappend failed $entry
          } else {
            lappend kept_now $entry
          }
        }
        if {![llength $failed]} break
        foreach entry $failed { swap [lindex $entry 0] [lindex $entry 1] }
        incr taken_back [llength $failed]
        set held $kept_now
      }

      set reasons {}
      if {[worst_slack -corner slow -max] < $floor_setup || [total_negative_slack -corner slow -max] < $floor_tns} {
        lappend reasons "setup"
      }
      if {[ends_below max slow $setup_margin] > [dict get $start setup_ends]} { lappend reasons "setup ends" }
      if {[worst_slack -corner slow -min] < $floor_hold_slow || [worst_slack -corner fast -min] < $floor_hold_fast} {
        lappend reasons "hold"
      }
      if {[ends_below min slow $hold_margin] + [ends_below min fast $hold_margin] > [dict get $start hold_ends]} {
        lappend reasons "hold ends"
      }
      if {[sta::max_slew_check_slack_limit] < $floor_slew} { lappend reasons "slew" }
      if {[sta::max_capacitance_check_slack_limit] < $floor_capacitance} { lappend reasons "capacitance" }
      if {[llength $reasons]} {
        foreach entry $held { swap [lindex $entry 0] [lindex $entry 1] }
        incr taken_back [llength $held]
        incr undone
        puts "recovery $flavour: batch at [lindex $list $first 0] ps undone: [join $reasons {, }]"
        continue
      }
      foreach entry $held {
        lassign $entry name old new
        puts $swaps "$name\t[$old getName]\t[$new getName]"
      }
      incr kept [llength $held]
    }
    incr kept_total $kept
    puts $record [format "%s,%d,%d,%d,%d,%d,%.1f,%.1f" $flavour $size $tried $kept $taken_back $undone \
      [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
    flush $record
    puts "recovery $flavour, batches of $size: $tried tried, $kept kept, $taken_back taken back, $undone batches undone"
  }
}
close $record
close $swaps

# the routes are unchanged; extraction again for the figures after
extract $spef
set end [figures]
report_figures "after recovery" $end
puts "recovery: $kept_total swaps"
foreach {key label} {setup_slow "setup at slow" hold_slow "hold at slow" hold_fast "hold at fast"} {
  if {[dict get $end $key] < [dict get $start $key] - 0.01 && [dict get $end $key] < ($key eq "setup_slow" ? $setup_margin : $hold_margin)} {
    fail "$label fell from [dict get $start $key] to [dict get $end $key] ps"
  }
}
if {[dict get $end setup_ends] > [dict get $start setup_ends] || [dict get $end hold_ends] > [dict get $start hold_ends]} {
  fail "more ends under the margins after recovery than before"
}

# fill again, so that each gap takes a filler of its neighbours' threshold implant
remove_fillers
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $out/recovered.odb
