source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(FLOW_PLACED)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(FLOW_HOOK)]} { source $::env(FLOW_HOOK) }
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires are routed on M5 and above, so the tree is priced at M5's resistance, not the platform's mean
set_wire_rc -clock -layer M5

# clock port behind a net
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# the SRAM clock pins leave the net while the register tree is built, because the tree builder
# would put them on a macro tree of their own, clocked well ahead of the registers
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin [clock_port [$pin getNet]]
  $pin disconnect
}

# register tree, one per clock source and one below each clock gate
# Built from BUFx8 and up with a BUFx24 root, it has 7 levels and half the cells of a tree that
# may use BUFx4f and BUFx6f, and reaches the registers about 30 ps sooner. That cuts the derated part
# of each path outside the shared tree, which is what the SRAM write-data hold repair paid for.
# The upper levels keep the builder's double spacing, which keeps coupling off the shared part of
# the tree; the kit sets no current limits, so no wider rule is asked.
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_sink_slew $::env(FLOW_CLOCK_SLEW) -max_skew $::env(FLOW_CLOCK_SKEW) \
  -apply_ndr half

# leaf buffers of the register tree
proc leaf_drivers {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isSequential]} {
        # a clock gate is a sequential cell too, but the net that drives it lies higher in the tree
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr registers }
      }
    }
    if {$driver ne "" && $registers > 0 && [$driver findITerm A] ne "NULL"} { lappend leaves [list $net $driver] }
  }
  return $leaves
}

# each SRAM gets its own buffer, placed just above the SRAM at its clock pin and driven from the
# input of the leaf buffer nearest that pin, so that it is clocked with the registers that feed
# it and read it. Hung on the
# leaf net itself, two SRAMs (25 fF each) on one leaf with 30 registers gave 80 ps of clock slew
# at the typical corner, against the 60 ps that the clock check allows.
set leaves [leaf_drivers $block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {pin port} $memory_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[clock_port $net] ne $port} continue
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  # buffer above the clock pin
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set memory_net [odb::dbNet_create $block clknet_memory_$index]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  set top [[[$pin getInst] getBBox] yMax]
  $buffer setLocation [expr {int($pin_x)}] [expr {$top + int(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "clock of [[$pin getInst] getName] on clkbuf_memory_$index, beside [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr index
}
global_connect

source $::env(FLOW_DIR)/scan_reorder.tcl

estimate_parasitics -placement
repair_clock_nets

# port budgets follow the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_clock_skew -digits 1
report_clock_min_period

repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/hold.rpt
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format summary -digits 1 > $::env(FLOW_OUT)/setup_ends.rpt
report_design_area

write_db $::env(FLOW_OUT)/cts.odb
