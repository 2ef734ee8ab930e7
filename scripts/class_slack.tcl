source flow/common.tcl

set ::clock_tree_built 1
set stage $::env(CLASS_SLACK_STAGE)
set database $::env(CLASS_SLACK_DB)
set window $::env(CLASS_SLACK_WINDOW)
open_corner_stage $stage $database
if {[info exists ::env(CLASS_SLACK_SPEF)]} {
  read_spef $::env(CLASS_SLACK_SPEF)
} else {
  estimate_parasitics -placement
}

# every standard cell but the hold buffers on one threshold voltage, to see
# what the flavour alone is worth on an unchanged layout
if {[info exists ::env(CLASS_SLACK_VT)] && $::env(CLASS_SLACK_VT) ne ""} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$::env(CLASS_SLACK_VT)" twin] && $twin ne $name} {
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "class_slack: $swapped cells swapped to $::env(CLASS_SLACK_VT)"
}

proc is_macro_pin {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  return [expr {[string first / $pin] >= 0 && $inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# the classes of the plan, by endpoint and by start where the start decides
proc endpoint_class {start end} {
  if {[is_macro_pin $start]} {
    return macro_read
  }
  if {[string first / $end] < 0} {
    if {[string match reset_active* $start] || [regexp {u_[a-z_]+\.reset_active} $start]} {
      return gated_handshake
    }
    switch -glob -- $end {
      coef_* - dq_* { return quantizer_port }
      s_axi_* { return axi_port }
      default { return other_port }
    }
  }
  if {[string first / $start] < 0} {
    switch -glob -- $start {
      coef_* - dq_* { return quantizer_port }
      s_axi_* { return axi_port }
      default { return other_port }
    }
  }
  if {[is_macro_pin $end]} {
    return macro_write
  }
  switch -glob -- $end {
    u_fwd_lane*g_column* - u_inv_lane*g_column* { return lane_mac_column }
    u_fwd_lane* - u_inv_lane* { return lane_control }
    u_coef_table* { return coefficient_table }
    u_distortion* { return distortion }
    default { return other_register }
  }
}

set classes [dict create]
set worst [dict create]
set units [dict create]
set scenes [lmap scene [sta::scenes] { expr {[string match func_slow [$scene name]] ? [$scene name] : [continue]} }]
set paths [find_timing_paths -path_delay max -scenes $scenes -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [endpoint_class $start $end]
  dict lappend classes $class $slack
  if {$slack < 0} {
    dict incr units [lindex [split [lindex [split $end /] 0] .] 0]
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

puts [format "%-18s %9s %9s %9s  %s" class endpoints below_0 worst_ps "worst path"]
foreach class [lsort [dict keys $classes]] {
  set slacks [dict get $classes $class]
  set failing [llength [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]]
  lassign [dict get $worst $class] slack start end
  puts [format "%-18s %9d %9d %9.1f  %s -> %s" $class [llength $slacks] $failing $slack $start $end]
}
puts [format "%-18s %9s" unit below_0]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-18s %9d" $unit [dict get $units $unit]]
}
puts "class_slack: [llength $paths] endpoints within $window ps of the clock"

# hold at the fast corner
set fast [lmap scene [sta::scenes] { expr {[string match func_fast [$scene name]] ? [$scene name] : [continue]} }]
set misses [find_timing_paths -path_delay min -scenes $fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts [format "class_slack: hold at the fast corner, %d endpoints below 0, worst %.1f ps" [llength $misses] [worst_slack -min -scene $fast]]
