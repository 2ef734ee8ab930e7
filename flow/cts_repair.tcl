source flow/common.tcl

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
open_corner_stage cts ordered.odb
set_wire_rc -clock -layer $clock_wire_layer
run_hook cts_repair

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
report_design_area

estimate_parasitics -placement
write_timing_summary cts
write_hold_buffer_report cts

write_db [stage_file cts repaired.odb]
