# power of every instance on a recorded window, at the typical corner with
# extracted parasitics, as the idle-power check reads it; then the
# registers' internal power again with only their clock pins toggling
proc fail {message} {
  puts "power_breakdown: FAIL $message"
  exit 1
}

if {[catch {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(POWER_NETLIST)
  link_design bullhead_rte
  read_spef $::env(POWER_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
} message]} {
  fail "read the design: $message"
}

set scene [sta::cmd_scene]
set output [open $::env(POWER_OUTPUT) w]
set count 0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $output "power [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage"
  incr count
}
if {$count == 0} {
  fail "no instance in the netlist"
}

# data, scan and output pins of the registers held still, so that their
# internal power is what the clock pin alone draws. The clock pins keep the
# activity that they had, because setting any pin's activity lets the timer
# give every clock pin the full clock rate again
set registers [all_registers -edge_triggered]
set clock_pins [all_registers -edge_triggered -clock_pins]
if {![llength $registers] || ![llength $clock_pins]} {
  fail "no registers or register clock pins"
}
set clock_names [dict create]
set clock_activity [dict create]
foreach pin $clock_pins {
  dict set clock_names [get_full_name $pin] 1
  lassign [get_property $pin activity] density duty origin
  dict lappend clock_activity [list $density $duty] $pin
}
set still {}
foreach pin [get_pins -of_objects $registers] {
  if {![dict exists $clock_names [get_full_name $pin]]} {
    lappend still $pin
  }
}
set_power_activity -pins $still -density 0 -duty 0
set per_unit [sta::time_ui_sta 1.0]
dict for {key pins} $clock_activity {
  lassign $key density duty
  set_power_activity -pins $pins -density [expr {$density * $per_unit}] -duty $duty
}
set held 0
foreach inst $registers {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $output "clock_pin [get_full_name $inst] [get_property $inst ref_name] $internal"
  incr held
}
close $output
puts "power_breakdown: $count instances, $held registers with data held, [llength $clock_pins] clock pins, [dict size $clock_activity] clock rates"
