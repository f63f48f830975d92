proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# gaps in the constraints
proc check_constraints {report} {
  check_setup -verbose > $report
  set text [read [set channel [open $report]]]
  close $channel
  if {[string trim $text] ne ""} {
    puts $text
    fail "check_setup reports gaps in the constraints ($report)"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name has orientation [$inst getOrient]" }
    foreach other $macros {
      if {$other eq $inst} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} { fail "supply $net: $result" }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}

# scan_en buffer tree
proc check_scan_enable {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set readers [llength [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$readers > 64} { fail "scan_en drives $readers pins without a buffer tree" }
}
