source flow/common.tcl

# a stage's database as the power check reads it: its netlist, and the
# parasitics that the stage estimates
set ::clock_tree_built 1
open_corner_stage $::env(STAGE_FOLDER) $::env(STAGE_DB)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -$::env(STAGE_PARASITICS) -spef_file $::env(STAGE_OUTPUT)/estimated.spef
write_verilog -remove_cells $fill_cells $::env(STAGE_OUTPUT)/$design.v
set spef [lindex [glob -nocomplain $::env(STAGE_OUTPUT)/estimated_func_slow.spef $::env(STAGE_OUTPUT)/estimated.spef] 0]
if {$spef eq ""} {
  fail "no estimated parasitics written"
}
file rename -force $spef $::env(STAGE_OUTPUT)/$design.spef
