source flow/settings.tcl
source flow/compact/settings.tcl
source flow/lp/settings.tcl
set out $build_dir/synth
file mkdir $out

set_thread_count $threads

# libraries, macros last
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -min_size 20 -across

# register-group gates, beside the instantiated unit gates
set_clock_gating -cells $clock_gate_cell

read_rtl -top $design {*}$rtl_files
link_design $design
read_sdc -read_dir $sdc_procs_dir $constraints_dir/func.sdc

# weighted for area, as for the compact derivative, whose outline 4.0 keeps
synthesize -effort high -goal area -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
write_netlist -flat -paths $out/$design.v
