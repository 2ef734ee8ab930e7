source flow/common.tcl

set mode $::env(MODE)
open_stage place placed.odb
read_constraints $mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook timing

estimate_parasitics -placement

set prefix [stage_file reports timing_$mode]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $prefix.hold.rpt
check_setup -verbose > $prefix.check.rpt
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $prefix.unconstrained.rpt
set file [open $prefix.unconstrained.rpt]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
  puts $gaps
  fail "$mode mode has unconstrained endpoints, unclocked registers or loops"
}

set summary [open $prefix.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
foreach group [lmap clock [all_clocks] { get_name $clock }] {
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 1] {
    puts $summary [format "group %-12s %8.1f %s -> %s" [string map {" " _} $group] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
