source flow/common.tcl

open_stage place stitched.odb
read_constraints func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook detail_place

# a buffer at every port that switches
buffer_ports -inputs -outputs

# scan_en reaches every flop and clock gate and is held by case analysis in
# functional mode, which keeps repair off its net, so the case is lifted while
# the buffer trees are built
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# a tie cell that feeds one macro pin stands beside that pin, because a
# column of ties at one end of the edge sent their wires along the pin edge,
# where the router found no access to the pins
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set macro [[[lindex $loads 0] getInst] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
    set x [expr {[$macro xMin] - $halo - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "detail_place: $moved tie cells moved beside their macro pins"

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
