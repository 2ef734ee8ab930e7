source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage route routed.odb
run_hook eco
read_spef [stage_file route routed.spef]

set block [ord::get_db_block]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# cells and their places before the repair, to find the nets that it touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# scan_en is held by case analysis in both modes, which keeps repair off its
# tree while sign-off still checks its slews, so the case is lifted for the
# repair of slew and load
global_route -start_incremental
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
set_mode func
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach mode $modes value {0 1} {
  set_mode $mode
  set_case_analysis $value [get_ports $scan_enable_port]
}
set_mode func
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
if {$hold_before < $eco_hold_margin} {
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $hold_delay_cells
}

# only new and resized cells may move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"

# the routed database passes unchanged when nothing was mended
if {![dict size $touched]} {
  puts "eco: nothing to mend"
  global_route -end_incremental
  write_db [stage_file route eco.odb]
  file copy -force [stage_file route routed.spef] [stage_file route eco.spef]
  write_timing_summary eco
  write_hold_buffer_report eco global_route
  exit
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [stage_file reports eco_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [stage_file reports antenna_eco.rpt]

write_db [stage_file route eco.odb]

extract_and_read [stage_file route eco.spef]
write_timing_summary eco
write_hold_buffer_report eco global_route
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
