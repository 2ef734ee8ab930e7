source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage cts repaired.odb
set_wire_rc -clock -layer $clock_wire_layer
run_hook global_route

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file [stage_file reports congestion.rpt] -verbose
estimate_parasitics -global_routing
write_timing_summary global_route_before_repair

# repair on the global routes, which are updated where cells change
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $global_route_hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental

repair_antennas -jumper_only -ratio_margin $antenna_margin
check_antennas -report_file [stage_file reports antenna_global_route.rpt]
check_placement -verbose
report_design_area

estimate_parasitics -global_routing
write_timing_summary global_route
write_hold_buffer_report global_route cts

write_db [stage_file route global.odb]
