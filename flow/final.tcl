source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage route eco.odb
run_hook final

# every gap in the rows filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# the database and DEF for sign-off, written before extraction
write_db [stage_file final $design.odb]
write_def [stage_file final $design.def]
write_verilog -remove_cells $fill_cells [stage_file final $design.v]

extract_and_read [stage_file final $design.spef]
write_timing_summary final
