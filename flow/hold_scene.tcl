foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)

set block [ord::get_db_block]
set out $::env(HOLD_OUT)
set margin $::env(HOLD_MARGIN)
set setup_margin $::env(HOLD_SETUP_MARGIN)

# timing of a pin in ps; a pin that no constrained path passes reads as none
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return $value
}

# scene figures
set figures [open $out.figures w]
puts $figures "setup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
puts $figures [format "%.1f\t%.1f\t%.1f\t%.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $figures

# endpoints under a margin, each with the pins of its worst path
proc write_ends {file side limit} {
  set channel [open $file w]
  puts $channel "endpoint\tslack_ps\tpins"
  foreach end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set pins [lmap point [$end points] {get_full_name [$point pin]}]
    puts $channel [format "%s\t%.2f\t%s" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] [join $pins " "]]
  }
  close $channel
}
write_ends $out.hold.tsv min $margin
write_ends $out.setup.tsv max $setup_margin

# the budgets give every input a minimum delay of 0, and the SRAM views their own hold checks;
# both are read as the constraints and views give them, and shown in the log
foreach port {desc_tdata[0] pt_in_data[0] dec_tready scan_in[0]} {
  with_output_to_variable text { report_checks -path_delay min -from [get_ports $port] -format full_clock_expanded -digits 2 }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $text -> delay]} {
    fail "no hold path from $port"
  }
  if {$delay != 0} { fail "the hold path from $port starts with an input delay of $delay ps" }
}
set memory [lindex [get_pins -quiet {u_table.g_bank[0].u_bank.u_macro/wd_in[0]}] 0]
with_output_to_variable text { report_checks -path_delay min -to $memory -format full_clock_expanded -digits 2 }
if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> check]} { fail "no hold check at the SRAM write data" }
puts "hold scene: input delay 0 on the port paths, SRAM write data hold check $check ps"

if {![info exists ::env(HOLD_SELECT)]} {
  puts "DONE hold scene"
  exit
}

# hold buffers, their slack and own delay on the early paths
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend buffers [$inst getName] }
}
set facts [dict create]
foreach name $buffers {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set slack [pin_time $output slack_min]
  set delays {}
  foreach edge {rise fall} {
    set from [pin_time $input arrival_min_$edge]
    set to [pin_time $output arrival_min_$edge]
    lappend delays [expr {$from eq "none" || $to eq "none" ? 0.0 : $to - $from}]
  }
  dict set facts $name [list $slack {*}$delays]
}

# candidates: the buffer alone leaves its worst path above the margin and the guard
set guard $::env(HOLD_GUARD)
set candidates {}
foreach name $buffers {
  lassign [dict get $facts $name] slack rise fall
  if {$slack eq "none" || $slack - max($rise, $fall) >= $margin + $guard} { lappend candidates $name }
}

proc zero {name} {
  set_assigned_delay -cell -min -from [get_pins $name/A] -to [get_pins $name/Y] 0
}
proc restore {name} {
  global facts
  lassign [dict get $facts $name] slack rise fall
  set_assigned_delay -cell -min -rise -from [get_pins $name/A] -to [get_pins $name/Y] $rise
  set_assigned_delay -cell -min -fall -from [get_pins $name/A] -to [get_pins $name/Y] $fall
}

# all candidates go at once, so that cells in series on one path lose their delay together. Each
# pass reads the worst path through every buffer that falls under the margin, before any change,
# and gives one of them back on each such path, the one of largest delay; the rest are timed again.
set removed [dict create]
foreach name $candidates {
  zero $name
  dict set removed $name 1
}
for {set pass 1} {$pass <= 30} {incr pass} {
  set failing {}
  dict for {name value} $removed {
    set slack [pin_time [get_pins $name/Y] slack_min]
    if {$slack ne "none" && $slack < $margin + $guard} { lappend failing [list $slack $name] }
  }
  puts "hold scene: pass $pass, [dict size $removed] buffers out, [llength $failing] under the margin"
  if {![llength $failing]} break
  set back [dict create]
  foreach entry [lsort -real -index 0 $failing] {
    set name [lindex $entry 1]
    set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    set on_path {}
    foreach point [[lindex $ends 0] points] {
      if {[regexp {^(hold\d+)/Y$} [get_full_name [$point pin]] -> cell] && [dict exists $removed $cell]} {
        lappend on_path $cell
      }
    }
    if {[llength [lmap cell $on_path {expr {[dict exists $back $cell] ? 1 : [continue]}}]]} continue
    set best $name
    set best_delay -1
    foreach cell $on_path {
      lassign [dict get $facts $cell] slack rise fall
      if {max($rise, $fall) > $best_delay} {
        set best $cell
        set best_delay [expr {max($rise, $fall)}]
      }
    }
    dict set back $best 1
  }
  foreach name [dict keys $back] {
    restore $name
    dict unset removed $name
  }
}
if {[llength $failing]} { fail "hold buffers still under the margin after 30 passes" }

set table [open $out.buffers.tsv w]
puts $table "buffer\tslack_ps\trise_ps\tfall_ps\tremovable"
foreach name $buffers {
  lassign [dict get $facts $name] slack rise fall
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%d" $name $slack $rise $fall [dict exists $removed $name]]
}
close $table
puts "hold scene: [llength $buffers] hold buffers, [llength $candidates] candidates, [dict size $removed] removable"
puts "DONE hold scene"
