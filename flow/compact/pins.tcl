source flow/common.tcl

open_stage floorplan macros.odb
run_hook pins

proc bus_order {a b} {
  set a_parts [split [string map {\\ {}} $a] {[]}]
  set b_parts [split [string map {\\ {}} $b] {[]}]
  set by_name [string compare [lindex $a_parts 0] [lindex $b_parts 0]]
  if {$by_name != 0} {
    return $by_name
  }
  expr {[lindex $a_parts 1] - [lindex $b_parts 1]}
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [string map {\\ {}} [$bterm getName]]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -command bus_order $found]
}

proc ports_in_order {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[ports_like $pattern]
  }
  return $found
}

set die [[ord::get_db_block] getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set middle [expr {($die_left + $die_right) / 2}]

# north pins in the quantizer's pin order from west to east, coefficients in the
# west half over the forward lane and dequantized data in the east half over the
# inverse lane, each group over nearly the whole of its half
set coefficient_order [ports_in_order {coef_valid coef_ready coef_last coef_tag* coef_region* coef_data*}]
set dequantized_order [ports_in_order {dq_data* dq_rate* dq_tag* dq_region* dq_last dq_ready dq_valid}]
set die_top [microns [$die yMax]]
set_io_pin_constraint -pin_names $coefficient_order -region top:$die_left-$middle
set_io_pin_constraint -pin_names $dequantized_order -region top:$middle-$die_right

# spread each group evenly over its half, every other pin on the upper layer
proc place_in_order {names begin end} {
  set tracks {}
  foreach layer $::pin_layers_vertical {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions [$grid getGridX]
    lappend tracks [list $layer [microns [lindex $positions 0]] [microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]]
  }
  set step [expr {($end - $begin) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $tracks [expr {$index % [llength $tracks]}]] layer origin pitch
    set x [expr {$begin + ($index + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $::die_top] -force_to_die_boundary
    incr index
  }
}
place_in_order $coefficient_order [expr {$die_left + $north_corner_gap}] [expr {$middle - $north_middle_gap / 2}]
place_in_order $dequantized_order [expr {$middle + $north_middle_gap / 2}] [expr {$die_right - $north_corner_gap}]

# west and east, prediction and reconstruction
set_io_pin_constraint -pin_names [ports_in_order {res_* desc_*}] -region left:*
set_io_pin_constraint -pin_names [ports_in_order {rec_* cost_*}] -region right:*

# south, clear of the residual banks
set bank_east $die_left
foreach bank [macros_of $bank_master] {
  set bank_east [expr {max($bank_east, [microns [[$bank getBBox] xMax]])}]
}
set south_begin [expr {$bank_east + $macro_halo}]

# the clock enters in the middle of the bank channel nearest the middle of the
# edge, because from the east end of the bank row the north-west corner of the
# taller core lies 248 um away and the latest flops came within 3 ps of the
# insertion limit at global route
set banks [lsort -real -index 1 [lmap bank [macros_of $bank_master] { list $bank [microns [[$bank getBBox] xMin]] }]]
set clock_x 0
for {set index 1} {$index < [llength $banks]} {incr index} {
  set west_bank [lindex $banks [expr {$index - 1}] 0]
  set west [microns [[$west_bank getBBox] xMax]]
  set east [lindex $banks $index 1]
  if {$east - $west > 4 * $macro_halo && abs(($west + $east) / 2 - $middle) < abs($clock_x - $middle)} {
    set clock_x [expr {($west + $east) / 2}]
  }
}
set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer [lindex $pin_layers_vertical 0]]]
set positions [$grid getGridX]
set origin [microns [lindex $positions 0]]
set pitch [microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]
set clock_x [expr {$origin + round(($clock_x - $origin) / $pitch) * $pitch}]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [ports_in_order {s_axi_* rst_n axi_phase scan_*}] \
  -region bottom:$south_begin-$die_right

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

set report [open [stage_file reports pin_order.rpt] w]
foreach name [concat $coefficient_order $dequantized_order] {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $report [format "%-16s %9.3f %s" [string map {\\ {}} $name] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]]
  }
}
close $report

write_db [stage_file floorplan pins.odb]
