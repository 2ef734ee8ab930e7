source flow/common.tcl

read_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints func
run_hook floorplan

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit] && ![string match g_* $unit]} {
    set unit top
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}

# the macro plan sets a least height and width: banks in the south band,
# transpose buffers side by side in the north band
set bank [lindex [macros_of $bank_master] 0]
set transpose [lindex [macros_of $transpose_master] 0]
set bank_width [microns [[$bank getMaster] getWidth]]
set bank_height [microns [[$bank getMaster] getHeight]]
set transpose_width [microns [[$transpose getMaster] getWidth]]
set transpose_height [microns [[$transpose getMaster] getHeight]]
set least_height [expr {$bank_height + $transpose_height + 4 * $macro_halo + 2 * $edge_gap}]
set bank_row [expr {$edge_gap + 4 * $bank_width + 2 * $bank_channel + 2 * $macro_halo}]
set transpose_row [expr {2 * ($edge_gap + 2 * $transpose_width + $transpose_channel)}]
set least_width [expr {max($bank_row, $transpose_row) + 2 * $edge_gap}]

# fixed outline, core on whole rows and sites
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not a whole number of rows and sites"
}
if {$core_width < $least_width || $core_height < $least_height} {
  error [format "floorplan: core %.2f x %.2f um is smaller than the macro plan's %.2f x %.2f um" \
    $core_width $core_height $least_width $least_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open [stage_file reports floorplan.rpt] w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" $utilization]
close $report

set report [open [stage_file reports unit_cells.rpt] w]
dict for {unit count} [lsort -stride 2 -index 0 $unit_cells] {
  puts $report [format "%-24s %6d %9.1f" $unit $count [dict get $unit_area $unit]]
}
close $report
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $utilization]

write_db [stage_file floorplan floorplan.odb]
