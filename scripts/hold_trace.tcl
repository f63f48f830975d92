foreach name {FLOW_LEFS HOLD_LIBS HOLD_DB HOLD_SPEF HOLD_SDC HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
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
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }

# the last cell of each hold chain, by the names that the repair gives
set block [ord::get_db_block]
set last {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  set chained 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^hold\d+$} [[$iterm getInst] getName]]} { set chained 1 }
  }
  if {!$chained} { lappend last [$inst getName] }
}
puts "hold trace: [llength $last] chains"

# clock arrival at the register that launches a path, or the port's input delay
proc launch_arrival {start} {
  if {[regexp {^(.+)/(QN|Q)$} $start -> register]} {
    return [get_property [get_pins $register/CLK] arrival_min_rise]
  }
  return 0.0
}

# worst hold path through each chain's end: its endpoint, both clock arrivals, and the delay of
# the hold cells on it
set out [open $::env(HOLD_OUT) w]
puts $out "chain\tcells\tstartpoint\tendpoint\tlaunch_ps\tcapture_ps\tcrpr_ps\tmargin_ps\tslack_ps\tchain_ps"
set untimed 0
foreach name $last {
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
  # a chain on a path that the mode's case analysis turns off has no path here
  if {![llength $ends]} {
    puts $out "$name\t0\t-\t-\t0.0\t0.0\t0.0\t0.0\t1000000.0\t0.0"
    incr untimed
    continue
  }
  set end [lindex $ends 0]
  set points [$end points]
  set start [get_full_name [[lindex $points 0] pin]]
  set launch [launch_arrival $start]
  set previous ""
  set chain 0.0
  set cells 0
  foreach point $points {
    set pin [get_full_name [$point pin]]
    if {[regexp {^(hold\d+)/Y$} $pin -> cell] && $previous ne ""} {
      set chain [expr {$chain + ([$point arrival] - $previous) * 1e12}]
      incr cells
    }
    set previous [$point arrival]
  }
  puts $out [format "%s\t%d\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $cells $start \
    [get_full_name [$end pin]] $launch [expr {[$end target_clk_arrival] * 1e12}] [expr {[$end crpr] * 1e12}] \
    [expr {[$end margin] * 1e12}] [expr {[$end slack] * 1e12}] $chain]
}
close $out
puts "hold trace: $untimed chains with no hold path in this mode"
puts "DONE hold trace"
