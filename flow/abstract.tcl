source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage final $design.odb
read_spef [stage_file final $design.spef]
run_hook abstract

write_abstract_lef -bloat_occupied_layers [stage_file views $design.lef]
foreach mode $modes {
  write_sdc -mode $mode [stage_file views $design.$mode.sdc]
}
