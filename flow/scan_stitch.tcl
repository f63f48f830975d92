set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a net
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# fan-in from another domain
proc crosses_domain {inst domain} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} {
          if {[clock_root [$clock getNet]] ne $domain} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# the port buffer is dropped on the flop that it serves and left to legalization
proc port_buffer {name neighbour} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$neighbour getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# clock gate that drives a flop, or none
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} { fail "scan flop [$inst getName] is clocked from '$root'" }
  dict lappend domains $root [list $inst {*}[inst_center $inst]]
}

# chains 0 to 14 on clk, 15 on pclk
set chain_plan [list clk 15 0 pclk 1 15]

set stitched 0
set tie_nets {}
set port_places [dict create]
foreach {domain count first} $chain_plan {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  if {[llength $flops] < $count} { fail "$domain has [llength $flops] scan flops for $count chains" }

  # each chain takes a vertical stripe and runs north along its west half and back south along its
  # east half, so that it starts and ends by the scan pins on the south edge
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

    # the flops behind one clock gate stay together, because a hop between two gated branches
    # carries their skew and the derate on both into a shift path with no logic
    set groups [dict create]
    foreach flop $stripe {
      dict lappend groups [clock_gate [lindex $flop 0]] $flop
    }
    set items {}
    dict for {gate members} $groups {
      if {$gate eq ""} {
        foreach flop $members { lappend items [list [list $flop] {*}[lrange $flop 1 2]] }
        continue
      }
      set x 0
      set y 0
      foreach flop $members {
        incr x [lindex $flop 1]
        incr y [lindex $flop 2]
      }
      lappend items [list $members [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }

    # split west and east by flop count, then north along the west half and south along the east
    set west {}
    set east {}
    set count_west 0
    foreach item [lsort -integer -index 1 $items] {
      if {$count_west < [llength $stripe] / 2} {
        lappend west $item
        incr count_west [llength [lindex $item 0]]
      } else {
        lappend east $item
      }
    }
    set order {}
    foreach item [lsort -integer -index 2 $west] {
      lappend order {*}[lmap flop [lsort -integer -index 2 [lindex $item 0]] {lindex $flop 0}]
    }
    foreach item [lsort -integer -decreasing -index 2 $east] {
      lappend order {*}[lmap flop [lsort -integer -decreasing -index 2 [lindex $item 0]] {lindex $flop 0}]
    }

    # a synchronizer's first stage never ends a chain, since the scan output would be a second reader
    set tail [llength $order]
    while {$tail > 0 && [crosses_domain [lindex $order [expr {$tail - 1}]] $domain]} { incr tail -1 }
    if {$tail == 0} { fail "chain [expr {$first + $chain}] holds only synchronizer stages" }
    if {$tail < [llength $order]} {
      set keeper [lindex $order [expr {$tail - 1}]]
      set order [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list $keeper]]
    }

    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # scan input through a port buffer
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    set buffer [port_buffer scan_in_buffer_$index [lindex $order 0]]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_chain_${index}_head]
    [$buffer findITerm Y] connect $previous

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${index}_[$inst getName]]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out port buffer from the tie cell to the last flop
    set out_net [$scan_out getNet]
    set drivers [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} { fail "scan_out\[$index\] has [llength $drivers] drivers" }
    set driver [[lindex $drivers 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie_net $out_net
      [lindex $drivers 0] disconnect
      set buffer [port_buffer scan_out_buffer_$index [lindex $order end]]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    }
    lappend tie_nets $tie_net
    incr stitched [llength $order]
    dict set port_places "scan_in\[$index\]" [lindex [inst_center [lindex $order 0]] 0]
    dict set port_places "scan_out\[$index\]" [lindex [inst_center [lindex $order end]] 0]
  }
}

# tie cells that only held the scan outputs low
foreach net [lsort -unique $tie_nets] {
  set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $readers] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
  }
  odb::dbNet_destroy $net
}

# The scan ports move onto the south edge below the first and last flop of their chain, because
# the pin placer saw them unconnected and put the inputs in the corners, from where scan_in[13]
# drove 360 um to its chain. Each takes the free M5 track nearest its chain end.
set track_offset 12
set track_pitch 48
set pin_spacing [expr {4 * $track_pitch}]
set die [$block getDieArea]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= [$die yMin]} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
}
dict for {port wanted} $port_places {
  set track [expr {round(($wanted - $track_offset) / double($track_pitch))}]
  for {set step 0} {$step < 2000} {incr step} {
    set x [expr {$track_offset + ($track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $track_pitch}]
    if {$x < [$die xMin] + 4000 || $x > [$die xMax] - 4000} continue
    set free 1
    foreach other $taken {
      if {abs($other - $x) < $pin_spacing} { set free 0; break }
    }
    if {$free} break
  }
  if {!$free} { fail "no free track on the south edge for $port" }
  lappend taken $x
  place_pin -pin_name $port -layer M5 -location [list [expr {$x / double($dbu)}] 0.042] -pin_size {0.024 0.084}
  puts [format "scan port %s at x %.3f um, chain end at %.3f um" $port [expr {$x / double($dbu)}] [expr {$wanted / double($dbu)}]]
}

global_connect
puts "scan stitch: $stitched flops in 16 chains"
