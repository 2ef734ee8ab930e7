set limit $::env(UTILIZATION_LIMIT)

proc finish {passes failures} {
  puts "utilization: $passes passed, $failures failed"
  exit [expr {$failures > 0 || $passes == 0}]
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(UTILIZATION_DEF)
} message]} {
  puts "FAIL  read $::env(UTILIZATION_DEF): $message"
  finish 0 1
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# cell areas from the masters, fill and decap left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isFiller]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "cells %d, %.1f um2 (taps %.1f um2)" $cells $cell_area $tap_area]
puts [format "macros %d, %.1f um2" $macros $macro_area]
puts [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]

if {$cells == 0 || $core_area <= 0} {
  puts "FAIL  no cells or no core rows in $::env(UTILIZATION_DEF)"
  finish 0 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "utilization %.1f%% %s (cells %.1f um2, macros %.1f um2, core %.1f um2), limit %s%%" \
  $utilization $::env(UTILIZATION_STAGE) $cell_area $macro_area $core_area $limit]
if {$utilization <= $limit} {
  puts "pass  $figure"
  finish 1 0
}
puts "FAIL  $figure"
finish 0 1
