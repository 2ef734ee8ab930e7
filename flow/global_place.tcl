source flow/common.tcl

open_stage floorplan scan.odb
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook global_place

global_placement -timing_driven -density $place_density

write_db [stage_file place global.odb]
