set block [ord::get_db_block]
set db [ord::get_db]

# scan_en may have no net yet, since nothing reads it before the swap
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay as they are
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive threshold]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} { fail "no scan twin for [[$inst getMaster] getName]" }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"
