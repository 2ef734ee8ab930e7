source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage route global.odb
run_hook detail_route

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [stage_file reports route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

check_antennas -report_file [stage_file reports antenna_route.rpt]
write_db [stage_file route routed.odb]

extract_and_read [stage_file route routed.spef]
write_timing_summary route
