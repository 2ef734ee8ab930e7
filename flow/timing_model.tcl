source flow/common.tcl

# one corner a session, because with several loaded every model would get the
# slow corner's clock-to-output
set corner $::env(CORNER)
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db [stage_file final $design.odb]
set ::clock_tree_built 1
read_constraints func
read_spef [stage_file final $design.spef]
run_hook timing_model

write_timing_model -library_name ${design}_$corner -cell_name $design [stage_file views ${design}_$corner.lib]
