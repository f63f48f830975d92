set step $::env(READBACK_STEP)
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set top [expr {[info exists ::env(READBACK_TOP)] ? $::env(READBACK_TOP) : "daetra_slb"}]
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "slow"}]
set sdc_file [expr {[info exists ::env(READBACK_SDC)] ? $::env(READBACK_SDC) : "$views/${top}_func_$corner.sdc"}]
file mkdir $out

proc fail {message} {
  puts "FAIL: views_readback: $message"
  exit 1
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc write_result {name data} {
  set file [open $name w]
  puts $file $data
  close $file
}

proc read_result {name} {
  if {![file exists $name]} { fail "$name is missing: run the step that writes it first" }
  set file [open $name]
  set data [read $file]
  close $file
  return $data
}

# the views' constraints must stand alone: no file sourced, and no procedure of the sign-off
# command's helper
proc check_self_contained {files} {
  if {![llength $files]} { fail "no constraints to check" }
  foreach sdc $files {
    if {![file exists $sdc]} { fail "$sdc is missing" }
    set file [open $sdc]
    set number 0
    foreach line [split [read $file] \n] {
      incr number
      if {[regexp {^\s*#} $line]} continue
      if {[regexp {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
        close $file
        fail "$sdc line $number: not self-contained: [string trim $line]"
      }
    }
    close $file
  }
}

# clocks and port budgets as the functional SDC of the views writes them: each port delay counts
# from the clock arrival at a reference register
proc read_budgets {sdc} {
  set budgets [dict create clocks {} ports {}]
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]} $line -> clock period port]} {
      dict set budgets clocks $clock period $period
      dict set budgets clocks $clock port $port
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]} $line -> side value clock]} {
      dict set budgets clocks $clock $side $value
    } elseif {[regexp {^set_(input|output)_delay -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\] -(max|min) (\S+) \[get_ports (.+)\]\s*$} \
                $line -> direction clock reference side value patterns]} {
      if {[dict exists $budgets clocks $clock reference] && [dict get $budgets clocks $clock reference] ne $reference} {
        fail "$sdc: $clock counts from two registers"
      }
      dict set budgets clocks $clock reference $reference
      foreach pattern [lindex $patterns 0] {
        dict set budgets ports $pattern $side $value
        dict set budgets ports $pattern clock $clock
        dict set budgets ports $pattern direction $direction
      }
    } elseif {[regexp {^set_(input|output)_delay .* -(max|min) .*get_ports} $line]} {
      fail "$sdc: unparsed port delay: $line"
    }
  }
  if {[dict size [dict get $budgets clocks]] < 2} { fail "$sdc: fewer than two clocks read" }
  return $budgets
}

proc budget_of {budgets port} {
  set found {}
  dict for {pattern entry} [dict get $budgets ports] {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set found $entry
    }
  }
  if {![dict exists $found max] || ![dict exists $found min]} { fail "no max and min budget for $port" }
  return $found
}

proc table_head {titles} {
  puts ".. list-table::\n   :header-rows: 1\n"
  table_row $titles
}

proc table_row {cells} {
  puts "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] { puts "     - $cell" }
}

# the representative ports: the worst bit of each bus by setup slack, and the single ports
set buses {desc_tdata dec_tdata pt_in_data pt_out_data apb_pwdata apb_paddr apb_prdata}
set singles {desc_tvalid desc_tready dec_tvalid dec_tready pt_in_valid pt_out_valid apb_psel apb_penable
  apb_pwrite apb_pready apb_pslverr}

# worst path of a port; the delay is the part inside the block, from the port to a register
# input or from a register output to the port
proc worst_end {port side} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set end [lindex $ends 0]
  if {$end eq "" || [$end is_unconstrained]} { return "" }
  return $end
}

proc port_path {port side} {
  set end [worst_end $port $side]
  if {$end eq ""} { fail "$port has no constrained $side path" }
  set path [$end path]
  set start [$path start_path]
  return [dict create slack [ps [$end slack]] margin [ps [$end margin]] \
    delay [ps [expr {[$path arrival] - [$start arrival]}]] start_arrival [ps [$start arrival]] \
    arrival [ps [$path arrival]] required [ps [$end data_required_time]] \
    startpoint [get_full_name [$start pin]] endpoint [get_full_name [$path pin]]]
}

proc main {step} {
  global views out top corner sdc_file buses singles
  switch $step {
    link {
      # abstract and one Liberty view into an empty top that instantiates the block once
      read_lef $::env(READBACK_TECH_LEF)
      read_lef $views/$top.lef
      set master [[ord::get_db] findMaster $top]
      if {$master eq "NULL"} { fail "$views/$top.lef holds no macro $top" }
      read_liberty $views/${top}_$corner.lib

      set signal_pins {}
      set supply_pins {}
      set directions {}
      set indices {}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_pins $name
          continue
        }
        lappend signal_pins $name
        set base [regsub {\[\d+\]$} $name ""]
        dict set directions $base [string tolower [$mterm getIoType]]
        if {[regexp {\[(\d+)\]$} $name -> index]} { dict lappend indices $base $index }
      }

      set lib_cell [lindex [get_lib_cells */$top] 0]
      if {$lib_cell eq ""} { fail "${top}_$corner.lib holds no cell $top" }
      set lib_pins {}
      foreach pin [get_lib_pins */$top/*] {
        set name [get_property $pin name]
        if {[regexp {\[\d+\]$} $name] || ![dict exists $indices $name]} { lappend lib_pins $name }
      }
      set only_lef [lmap name $signal_pins {expr {$name in $lib_pins ? [continue] : $name}}]
      set only_lib [lmap name $lib_pins {expr {$name in $signal_pins ? [continue] : $name}}]
      if {[llength $only_lef] || [llength $only_lib]} {
        fail "pins differ: LEF only [lrange $only_lef 0 9], Liberty only [lrange $only_lib 0 9]"
      }

      set ports {}
      set connections {}
      dict for {base direction} $directions {
        if {[dict exists $indices $base]} {
          set bits [lsort -integer [dict get $indices $base]]
          if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} { fail "$base has gaps in its bits" }
          lappend ports "  $direction \[[lindex $bits end]:0\] $base"
        } else {
          lappend ports "  $direction $base"
        }
        lappend connections "    .$base\($base\)"
      }
      set verilog $out/${top}_shell.v
      write_result $verilog "module ${top}_shell (\n[join $ports ,\n]\n);\n  $top u_block (\n[join $connections ,\n]\n  );\nendmodule"
      read_verilog $verilog
      link_design ${top}_shell

      set linked [llength [get_pins u_block/*]]
      if {$linked != [llength $signal_pins]} { fail "$linked pins linked of [llength $signal_pins]" }
      # the model's own register-to-register limit on each clock
      set file [open $views/${top}_$corner.lib]
      set text [read $file]
      close $file
      set periods {}
      foreach clock {clk pclk} {
        set at [string first "pin(\"$clock\")" $text]
        if {$at < 0 || ![regexp -start $at {timing_type : minimum_period;[^\}]*values\("([0-9.]+)"} $text -> period]} {
          fail "${top}_$corner.lib has no minimum period on $clock"
        }
        dict set periods $clock [format %.1f $period]
      }

      set width [expr {[$master getWidth] / 1000.0}]
      set height [expr {[$master getHeight] / 1000.0}]
      set area [format %.1f [get_property $lib_cell area]]
      set library [get_name [lindex [get_libs *] 0]]
      write_result $out/link_$corner.txt [dict create corner $corner library $library \
        signal_pins [llength $signal_pins] supply_pins [llength $supply_pins] linked $linked \
        width $width height $height outline [format %.1f [expr {$width * $height}]] liberty_area $area \
        minimum_period $periods]
      puts "link $corner: ${top}_shell links $library; $linked signal pins,\
        [llength $supply_pins] supply pins ([join $supply_pins {, }]); LEF $width x $height um\
        ([format %.1f [expr {$width * $height}]] um2); Liberty area $area um2"
    }

    block {
      # the netlist with its parasitics under the functional SDC, one corner
      check_self_contained [concat [glob -nocomplain $views/*.sdc] [list $sdc_file]]
      foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
      read_verilog $views/$top.v
      link_design $top
      read_spef $views/$top.spef
      set ::clock_tree_built 1
      read_sdc $sdc_file
      set_propagated_clock [all_clocks]
      set budgets [read_budgets $sdc_file]

      set result [dict create corner $corner sdc $sdc_file]
      dict set result setup_wns [format %.1f [worst_slack -max]]
      dict set result hold_wns [format %.1f [worst_slack -min]]
      dict set result setup_tns [format %.1f [total_negative_slack -max]]
      dict set result hold_tns [format %.1f [total_negative_slack -min]]
      # midway between the early and late clock arrival at the register that the budgets count from
      dict for {clock entry} [dict get $budgets clocks] {
        if {![dict exists $entry reference]} { fail "$sdc_file: no port delay counts from $clock" }
        set pin [get_pins [dict get $entry reference]]
        if {[llength $pin] != 1} { fail "$sdc_file: reference [dict get $entry reference] is not one pin" }
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        dict set result latency $clock [format %.1f $arrival]
      }

      set chosen $singles
      foreach bus $buses {
        set ranked {}
        foreach port [get_ports $bus\[*\]] {
          set slack [get_property $port slack_max]
          if {$slack < 1e20} { lappend ranked [list $slack [get_full_name $port]] }
        }
        set worst ""
        foreach entry [lsort -real -index 0 $ranked] {
          if {[worst_end [lindex $entry 1] max] ne ""} {
            set worst [lindex $entry 1]
            break
          }
        }
        if {$worst eq ""} { fail "no constrained port of $bus" }
        lappend chosen $worst
      }
      foreach port $chosen {
        dict set result ports $port budget [budget_of $budgets $port]
        dict set result ports $port max [port_path $port max]
        dict set result ports $port min [port_path $port min]
      }
      write_result $out/block_$corner.txt $result
      puts "block $corner: setup WNS [dict get $result setup_wns] ps, hold WNS [dict get $result hold_wns] ps"
    }

    view {
      # the Liberty view in the shell. The clocks are propagated, so that OpenSTA adds the
      # model's clock tree arcs, and the budgets are moved from the reference register's clock
      # arrival to the clock pin by the latency that the block step measured at the same corner.
      set block [read_result $out/block_$corner.txt]
      foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
      read_liberty $views/${top}_$corner.lib
      if {![file exists $out/${top}_shell.v]} { fail "$out/${top}_shell.v is missing: run the link step first" }
      read_verilog $out/${top}_shell.v
      link_design ${top}_shell
      set budgets [read_budgets $sdc_file]
      dict for {clock entry} [dict get $budgets clocks] {
        create_clock -name $clock -period [dict get $entry period] [get_ports [dict get $entry port]]
        set_clock_uncertainty -setup [dict get $entry setup] [get_clocks $clock]
        set_clock_uncertainty -hold [dict get $entry hold] [get_clocks $clock]
      }
      set_propagated_clock [all_clocks]
      set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
      set_load 5 [all_outputs]

      set result [dict create corner $corner]
      dict for {port entry} [dict get $block ports] {
        set budget [dict get $entry budget]
        set clock [dict get $budget clock]
        set latency [dict get $block latency $clock]
        if {[dict get $budget direction] eq "input"} {
          set_input_delay -clock $clock -max [expr {[dict get $budget max] + $latency}] [get_ports $port]
          set_input_delay -clock $clock -min [expr {[dict get $budget min] + $latency}] [get_ports $port]
        } else {
          set_output_delay -clock $clock -max [expr {[dict get $budget max] - $latency}] [get_ports $port]
          set_output_delay -clock $clock -min [expr {[dict get $budget min] - $latency}] [get_ports $port]
        }
      }
      dict for {port entry} [dict get $block ports] {
        dict set result ports $port max [port_path $port max]
        dict set result ports $port min [port_path $port min]
      }
      write_result $out/view_$corner.txt $result
      puts "view $corner: [dict size [dict get $result ports]] ports timed"
    }

    table {
      # tables ready to paste into the run record; a port that does not fit fails the step
      set block [read_result $out/block_$corner.txt]
      set view [read_result $out/view_$corner.txt]
      set links {}
      foreach each {slow typical fast} {
        if {[file exists $out/link_$each.txt]} { lappend links [read_result $out/link_$each.txt] }
      }
      if {![llength $links]} { fail "no link results in $out" }

      table_head {View Links {Signal pins} {Supply pins} {Outline (um)} {Liberty area (um2)}
        {Minimum period, clk and pclk (ps)}}
      foreach link $links {
        table_row [list "``[dict get $link library]``" yes [dict get $link signal_pins] [dict get $link supply_pins] \
          "[dict get $link width] x [dict get $link height]" [dict get $link liberty_area] \
          [join [dict values [dict get $link minimum_period]] {, }]]
      }
      puts ""
      set latencies [lmap {clock value} [dict get $block latency] {string cat "$value ps ($clock)"}]
      puts "Netlist with SPEF, [dict get $block corner] corner: setup WNS [dict get $block setup_wns] ps\
        (TNS [dict get $block setup_tns]), hold WNS [dict get $block hold_wns] ps (TNS [dict get $block hold_tns]);\
        clock arrival at the reference register [join $latencies {, }]."
      puts ""

      table_head {Port Budget {Liberty view} {Block netlist} {Setup slack, view / block} {Hold slack, view / block}
        {View less block, setup and hold}}
      set misses {}
      set gaps {}
      dict for {port entry} [dict get $block ports] {
        set budget [dict get $entry budget]
        set mine [dict get $view ports $port]
        if {[dict get $budget direction] eq "input"} {
          set arc "setup [dict get $mine max margin], hold [dict get $mine min margin]"
          set figure "port to register [dict get $entry max delay], [dict get $entry min delay] min"
        } else {
          set arc "clock to output [dict get $mine max arrival], [dict get $mine min arrival] min"
          set figure "clock to output [dict get $entry max arrival], [dict get $entry min arrival] min"
        }
        set gap [lmap side {max min} {format %+.1f [expr {[dict get $mine $side slack] - [dict get $entry $side slack]}]}]
        lappend gaps [list {*}$gap $port]
        table_row [list "``$port``" "[dict get $budget max] ([dict get $budget clock])" $arc $figure \
          "[dict get $mine max slack] / [dict get $entry max slack]" "[dict get $mine min slack] / [dict get $entry min slack]" \
          [join $gap {, }]]
        foreach side {max min} {
          foreach {source result} [list view $mine block $entry] {
            if {[dict get $result $side slack] < 0} { lappend misses "$port $side ($source)" }
          }
        }
      }
      puts ""
      set setup [lindex [lsort -real -decreasing -index 0 $gaps] 0]
      set hold [lindex [lsort -real -decreasing -index 1 $gaps] 0]
      puts "The view's slack less the netlist's is at most [format %.1f [lindex $setup 0]] ps in setup\
        (``[lindex $setup 2]``) and [format %.1f [lindex $hold 1]] ps in hold (``[lindex $hold 2]``)."
      puts ""
      if {[llength $misses]} { fail "budget does not fit at [join $misses {, }]" }
      puts "views_readback: pass; every port listed fits its budget in the view and in the netlist"
    }

    default {
      fail "unknown step '$step'"
    }
  }
}

main $step
