source flow/common.tcl

open_stage place stitched.odb
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook detail_place

# scan_en reaches every flop and clock gate and is held by case analysis in
# functional mode, so its buffer tree must be asked for
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose
report_design_area

# threshold voltage mix of the standard cells
set vt_cells [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_cells $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $vt_cells]]
set report [open [stage_file reports threshold_voltage.rpt] w]
dict for {vt count} $vt_cells {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report

write_db [stage_file place placed.odb]
write_def [stage_file place placed.def]
write_verilog [stage_file place placed.v]
