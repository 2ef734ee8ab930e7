source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage cts tree.odb
set_wire_rc -clock -layer $clock_wire_layer
run_hook port_clocks

set block [ord::get_db_block]
estimate_parasitics -placement

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1000} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# input budgets count from the mean clock arrival, and the early and late
# derates on the reference and register clock paths take about 30 ps of hold
# at the slow corner, so a register that misses hold from an input port is
# moved one buffer up its branch of the tree, never past a clock gate
set paths [find_timing_paths -path_delay min -from [all_inputs] -slack_max $port_register_hold_slack \
  -group_path_count 100000 -endpoint_path_count 1 -scenes [lmap scene [sta::scenes] { $scene name }]]
set registers [dict create]
foreach path $paths {
  set inst [$block findInst [file dirname [get_full_name [$path endpoint]]]]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set registers [$inst getName] $inst
  }
}

set moved 0
set kept 0
set report [open [stage_file reports port_clocks.rpt] w]
dict for {name inst} $registers {
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [clock_driver $leaf]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    incr kept
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set step [expr {$arrival - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
  if {$arrival - $step < $mean - $port_register_early_limit} {
    incr kept
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $parent
  puts $report [format "%-60s %-40s %6.1f ps earlier" $name [$parent getName] $step]
  incr moved
}
close $report
puts "port_clocks: $moved registers moved up the tree, $kept kept, mean late arrival [format %.1f $mean] ps"

estimate_parasitics -placement
set report [stage_file reports clock_tree_ports.rpt]
report_clock_skew -scenes func_slow > $report

write_db [stage_file cts ports.odb]
