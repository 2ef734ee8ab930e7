source flow/common.tcl

open_stage floorplan floorplan.odb
run_hook macros

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# residual banks, in one row along the south-west edge, mirrored in pairs
# so that each pair's pin edges face the channel between them. The row stands
# one halo above the core edge, so that read data from the far pair can pass
# under the banks on M2 and M4, where at the edge it crowded M6 above bank 1.
set banks [macros_of $bank_master]
if {[llength $banks] != 4} {
  fail "expected four $bank_master instances, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set x [expr {$core_left + $edge_gap}]
set bank_y [expr {$core_bottom + $macro_halo}]
foreach bank $banks orientation {MY R0 MY R0} spacing [list $bank_channel [expr {2 * $macro_halo}] $bank_channel 0] {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation
  set x [expr {$x + $bank_width + $spacing}]
}
set south_band_top [expr {$bank_y + $bank_height + $macro_halo}]

# transpose buffers, each lane's pair in one column at its outer end of the
# lane band, with the pin edge towards the lane's logic and never turned by 90
# degrees. Side by side, the pair's shared write bus and the outer buffer's
# read data crossed the inner buffer on M6, the only horizontal layer above
# it, and overflowed there; in a column both pin edges face the lane.
set forward {}
set inverse {}
set transposes [macros_of $transpose_master]
foreach transpose $transposes {
  switch -glob -- [$transpose getName] {
    u_fwd_lane.* { lappend forward $transpose }
    u_inv_lane.* { lappend inverse $transpose }
  }
}
if {![llength $forward] && ![llength $inverse]} {
  set forward [lrange $transposes 0 1]
  set inverse [lrange $transposes 2 3]
}
if {[llength $forward] != 2 || [llength $inverse] != 2} {
  fail "expected two $transpose_master instances in each lane, found [llength $forward] and [llength $inverse]"
}
set transpose_width [microns [[[lindex $transposes 0] getMaster] getWidth]]
set transpose_height [microns [[[lindex $transposes 0] getMaster] getHeight]]
set column_height [expr {2 * $transpose_height + 2 * $macro_halo}]
set y [expr {($south_band_top + $macro_halo + $core_top - $column_height) / 2}]
set step [expr {$transpose_height + 2 * $macro_halo}]

foreach transpose $forward {
  place_macro -macro_name [$transpose getName] -location [list [expr {$core_left + $edge_gap}] $y] -orientation MY
  set y [expr {$y + $step}]
}
set y [expr {$y - 2 * $step}]
foreach transpose $inverse {
  place_macro -macro_name [$transpose getName] -location [list [expr {$core_right - $edge_gap - $transpose_width}] $y] -orientation R0
  set y [expr {$y + $step}]
}

# a macro with its pins on the west edge is moved west by less than one M4
# access step, so that the first access point lies 13 nm inside the pin's
# outer end. With the point at that end the router found no clean access to
# the transpose buffers' 140 pins.
set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set steps [$grid getGridX]
set origin [lindex $steps 0]
set step [expr {[lindex $steps 1] - $origin}]
set phase [expr {round($pin_access_phase * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [concat $banks $forward $inverse] {
  if {[$inst getOrient] ne "R0"} {
    continue
  }
  lassign [$inst getLocation] x y
  set shift [expr {($x - $origin - $phase) % $step}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift}] $y
}

# fixed from here on, with rows kept clear around every macro
set report [open [stage_file reports macros.rpt] w]
foreach inst [concat $banks $forward $inverse] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -endcap_master $tap_master

write_db [stage_file floorplan macros.odb]
