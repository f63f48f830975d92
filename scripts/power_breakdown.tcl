foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_REGISTERS POWER_CLOCK_PIN POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

if {[catch {

  foreach lib $::env(POWER_LIBS) { read_liberty $lib }
  read_db $::env(POWER_ODB)

  # the parasitics name their hierarchy with their own divider, and the netlist's flat names hold dots
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /

  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $::env(POWER_SDC)
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
  set scene [sta::cmd_scene]

  # registers and their pins
  set registers {}
  foreach inst [sta::network_leaf_instances] {
    if {[regexp $::env(POWER_REGISTERS) [get_property $inst ref_name]]} { lappend registers $inst }
  }
  if {[llength $registers] == 0} { error "no registers match $::env(POWER_REGISTERS)" }

  puts "measuring [llength $registers] registers"
  set as_is {}
  foreach inst $registers { lappend as_is [sta::instance_power $inst $scene] }

  # quiet every pin but the clock (data, scan, set and reset inputs and the outputs keep their duty
  # and stop toggling), so that what is left of the internal power is the clock's alone. Every duty
  # is read before the first change, since each change makes the next read propagate the whole
  # design again.
  set quiet {}
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[get_property $pin lib_pin_name] eq $::env(POWER_CLOCK_PIN)} continue
      lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
  }
  foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
  puts "quieted [expr {[llength $quiet] / 2}] pins"

  set out [open $::env(POWER_OUT) w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_pin_activity"
  foreach inst $registers power $as_is {
    set quieted [sta::instance_power $inst $scene]
    set clock [get_pins -of_objects $inst -filter "lib_pin_name == $::env(POWER_CLOCK_PIN)"]
    set clock_activity [lindex [get_property $clock activity] 0]
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power [lindex $quieted 0] $clock_activity] \t]
  }
  close $out
  puts "REGISTERS [llength $registers]"

} error]} {
  puts "Error: $error"
  exit 1
}
puts "DONE"
