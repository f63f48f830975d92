source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(HOLD_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_DIR)/eco_counts.tcl

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set round $::env(HOLD_ROUND)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set record_file $out/rounds.csv
set buffers_file $out/buffers.tsv

proc pin_name {object} {
  if {[string match *dbBTerm* $object]} { return [$object getName] }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc signal_pins {net} {
  set pins [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
  concat $pins [$net getBTerms]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# round 0: parasitics of the routed layout, the record's first line and every hold buffer with
# its place, its driver and its loads, from which a removed one is put back
if {$round == 0} {
  set start [instance_state $block]
  lassign [timing_figures $rules $out/round_0.spef] wns tns hold
  set record [open $record_file w]
  puts $record "round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct"
  puts $record [format "0,%.1f,%.1f,%.1f,%.2f,0,0,0,0,0,0,0,0.00" $wns $tns $hold [slvt_percent $start]]
  close $record
  # Hold buffers between a data input and its first register are marked as port buffers and stay.
  # Their paths start at a minimum input delay of 0, which a session with one corner and the ECO
  # rounds with the slow and fast corners together read up to 17 ps apart; on the layout of
  # 2e77633 the ECO rounds put back 1,174 buffers on the pass-through inputs after this stage.
  set port_cone [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk rst_n presetn scan_en}} continue
    if {[$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $port_cone [$inst getName]]} continue
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        dict set port_cone [$inst getName] 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set frontier $next
  }
  puts "hold removal: [dict size $port_cone] cells between the data inputs and their first registers"
  set table [open $buffers_file w]
  puts $table "buffer\tmaster\tx\ty\torient\tport\tdriver\tloads"
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} { fail "hold buffer [$inst getName] is not connected" }
    set port [expr {[llength [$input getBTerms]] + [llength [$output getBTerms]] > 0
      || [dict exists $port_cone [$inst getName]]}]
    set driver [driver_of $input]
    if {$driver eq ""} { fail "the input of hold buffer [$inst getName] has no driver" }
    set loads [lmap pin [signal_pins $output] {expr {$pin eq [$inst findITerm Y] ? [continue] : [pin_name $pin]}}]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $port \
      [pin_name $driver] [join $loads " "]] \t]
    incr count
  }
  close $table
  puts "hold removal: [dict size $start] instances, $count hold buffers"
  puts [format "hold removal round 0: slew limit ratio %.3f, capacitance limit ratio %.3f" \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
  puts "DONE hold removal round 0"
  exit
}

# buffers as round 0 found them
set channel [open $buffers_file]
gets $channel
set records [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master x y orient port driver loads
  dict set records $name [list $master $x $y $orient $driver [split $loads " "]]
}
close $channel

proc read_names {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { return {} }
  set channel [open $::env($variable)]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $names
}
set remove [read_names HOLD_REMOVE]
set restore [read_names HOLD_RESTORE]

proc find_pin {name} {
  global block
  set cut [string last / $name]
  if {$cut < 0} { return [$block findBTerm $name] }
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# a pin of a buffer that is out stands for that buffer's driver or loads
proc present_driver {name} {
  global records
  while {[find_pin $name] eq "NULL"} {
    set buffer [lindex [split $name /] 0]
    if {![dict exists $records $buffer]} { fail "driver pin $name not found" }
    set name [lindex [dict get $records $buffer] 4]
  }
  return [find_pin $name]
}
proc present_loads {names} {
  global records
  set pins {}
  foreach name $names {
    set pin [find_pin $name]
    if {$pin ne "NULL"} {
      lappend pins $pin
      continue
    }
    set buffer [lindex [split $name /] 0]
    if {![dict exists $records $buffer]} { fail "load pin $name not found" }
    lappend pins {*}[present_loads [lindex [dict get $records $buffer] 5]]
  }
  return $pins
}

set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

remove_fillers
set before [instance_state $block]
global_route -start_incremental

# buffers put back where they stood, from the driver towards the loads, so that a buffer behind
# another one that comes back hangs on that one's output
set pending $restore
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    set driver_buffer [lindex [split [lindex [dict get $records $name] 4] /] 0]
    if {$driver_buffer in $pending && $driver_buffer ne $name} { lappend waiting $name }
  }
  if {[llength $waiting] == [llength $pending]} { fail "buffers to put back wait on each other: $pending" }
  foreach name $pending {
    if {$name in $waiting} continue
    if {[$block findInst $name] ne "NULL"} { fail "hold buffer $name is still in the layout" }
    lassign [dict get $records $name] master_name x y orient driver loads
    set driver_pin [present_driver $driver]
    set net [$driver_pin getNet]
    set load_pins [present_loads $loads]
    foreach pin $load_pins {
      if {[$pin getNet] ne $net} { fail "load [pin_name $pin] of $name is not on the net of its driver" }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output_name "${name}_out"
    set output [odb::dbNet_create $block $output_name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach pin $load_pins {
      $pin disconnect
      $pin connect $output
    }
    touch $net
    touch $output
  }
  set pending $waiting
}

# buffers taken out; the resizer joins the nets on either side
set taken {}
if {[llength $remove]} {
  foreach name $remove {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "hold buffer $name is not in the layout" }
    lappend taken [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  remove_buffers $remove
  foreach name $remove {
    if {[$block findInst $name] ne "NULL"} { fail "hold buffer $name was not removed" }
  }
  foreach name $taken { touch [$block findNet $name] }
}
global_route -end_incremental

# the touched nets are routed again in full
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold removal round $round: [llength $remove] taken out, [llength $restore] put back, [dict size $touched_nets] nets routed again"

proc count_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
for {set call 1} {$call <= 2} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $out/round_${round}_drc.rpt
  set violations [count_violations $out/round_${round}_drc.rpt]
  puts "hold removal round $round: detailed route call $call, $violations violations"
  if {$violations == 0} break
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# the round's changes against the ECO budget of the A-step
set after [instance_state $block]
set counts [changes $before $after]
set touched 0
foreach kind {added removed resized swapped moved} { incr touched [dict get $counts $kind] }
set instances $::env(HOLD_INSTANCES)
set total [expr {$::env(HOLD_TOUCHED) + $touched}]
set limit [expr {int(floor($instances * $::env(ECO_TOUCH_PERCENT) / 100.0))}]
lassign [timing_figures $rules $out/round_$round.spef] wns tns hold
set record [open $record_file a]
puts $record [format "%d,%.1f,%.1f,%.1f,%.2f,%d,%d,%d,%d,%d,%d,%d,%.2f" $round $wns $tns $hold [slvt_percent $after] \
  {*}[dict values $counts] $touched $total [expr {100.0 * $total / $instances}]]
close $record
puts "hold removal round $round: setup $wns ps, tns $tns ps, hold $hold ps, $touched instances touched, $total in all"
puts [format "hold removal round %d: slew limit ratio %.3f, capacitance limit ratio %.3f" $round \
  [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
if {$total > $limit} { fail "hold removal touched $total instances, over the $limit allowed" }

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $out/round_$round.odb
puts "DONE hold removal round $round"
