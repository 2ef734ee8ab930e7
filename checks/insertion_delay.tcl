set limit $::env(INSERTION_LIMIT)

proc finish {passes failures} {
  puts "insertion_delay: $passes passed, $failures failed"
  exit [expr {$failures > 0 || $passes == 0}]
}

# slow corner, extracted parasitics, clocks propagated as after the tree
if {[catch {
  foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(INSERTION_NETLIST)
  link_design bullhead_rte
  read_spef $::env(INSERTION_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(INSERTION_SDC)
} message]} {
  puts "FAIL  read the design: $message"
  finish 0 1
}

# a driver with loads but no parasitics would make its part of the tree look
# fast, so every such net must be annotated (an unconnected output has no SPEF net)
set unannotated 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $report]} {
  puts "FAIL  no parasitic annotation report"
  finish 0 1
}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "      no parasitics for the net of $name"
    }
  }
}
if {$unannotated} {
  puts "FAIL  $unannotated loaded nets without parasitics in $::env(INSERTION_SPEF)"
  finish 0 1
}

# rising arrival at the late derate, which the constraints set to 5%
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || [catch {sta::time_sta_ui [$path arrival]} value] || $value > 1e6} {
    return ""
  }
  return $value
}

# flops, and macros by every pin that a clock reaches
set macro_cells {}
foreach cell [get_lib_cells */*] {
  if {![string match *_ASAP7_75t_* [get_name $cell]]} {
    lappend macro_cells [get_name $cell]
  }
}
set groups {flops macros}
foreach group $groups {
  set pins($group) {}
  set arrivals($group) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_cells} {
    lappend pins(flops) $pin
  }
}
foreach name $macro_cells {
  foreach inst [get_cells -quiet -filter "ref_name == $name" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[llength [get_property $pin clocks]]} {
        lappend pins(macros) $pin
      }
    }
  }
}
set unclocked {}
foreach group $groups {
  foreach pin $pins($group) {
    set value [arrival $pin]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend arrivals($group) $value
    }
  }
}

set passes 0
set failures 0
if {[llength $unclocked]} {
  puts "FAIL  [llength $unclocked] clock pins with no clock arrival, first [lindex $unclocked 0]"
  incr failures
}
foreach group $groups {
  set values $arrivals($group)
  if {![llength $values]} {
    puts "FAIL  no $group clock pins found"
    incr failures
    continue
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set values [lsort -real $values]
  set least [lindex $values 0]
  set worst [lindex $values end]
  set figure [format "%s: %d clock pins, least %.1f ps, mean %.1f ps, worst %.1f ps, limit %s ps" \
    $group [llength $values] $least $mean $worst $limit]
  if {$worst <= $limit} {
    puts "pass  $figure"
    incr passes
  } else {
    puts "FAIL  $figure"
    incr failures
  }
}
finish $passes $failures
