set block [ord::get_db_block]

# next scan input behind a net
proc next_in_chain {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc chain_flops {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan chain $index has no scan_in\[$index\] net" }
  set flops {}
  set net [$port getNet]
  while {1} {
    set found [next_in_chain $net]
    if {[llength $found] != 1} { fail "scan chain $index: [llength $found] successors after [llength $flops] flops" }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} { return $flops }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

# idle repeaters after rewiring
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      set readers 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr readers }
      }
      if {$readers || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next $input }
    }
    set nets $next
  }
  return $removed
}

# each chain is reordered leaf by leaf once the clock tree exists, because a hop between two leaves
# carries their skew into a shift path with no logic. Stitched by location alone, 2,805 of the 8,159
# hops between leaves took hold buffers, against 98 of the 6,342 hops within one leaf.
set hops_before 0
set hops_after 0
set removed 0
for {set index 0} {$index < 16} {incr index} {
  set flops [chain_flops $block $index]
  # the last flop stays last, because stitching chose one that is no synchronizer's first stage
  set last [lindex $flops end]
  set body [lrange $flops 0 end-1]

  # group by leaf in chain order
  set leaves {}
  foreach inst $body {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $leaves] [list $last]]

  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr hops_before }
    set previous $leaf
  }
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr hops_after }
    set previous $leaf
  }

  # rewire scan inputs
  set old_nets {}
  set driver_net [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    set input [$inst findITerm SI]
    set old [$input getNet]
    if {$old ne $driver_net} {
      $input disconnect
      $input connect $driver_net
      lappend old_nets $old
    }
    set driver_net [[$inst findITerm QN] getNet]
  }
  incr removed [remove_idle_buffers [lsort -unique $old_nets]]

  if {[llength [chain_flops $block $index]] != [llength $flops]} { fail "scan chain $index lost flops in reordering" }
}
puts "scan reorder: hops between leaves $hops_before before, $hops_after after; $removed idle buffers removed"
