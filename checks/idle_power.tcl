set limit $::env(IDLE_LIMIT)
set scope $::env(POWER_SCOPE)
set passes 0
set failures 0

proc finish {} {
  puts "idle_power: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0 || $::passes == 0}]
}

proc check {ok text} {
  if {$ok} {
    incr ::passes
    puts "pass  $text"
  } else {
    incr ::failures
    puts "FAIL  $text"
  }
}

# typical corner, as sign-off's power, with extracted parasitics and the
# functional clock period
if {[catch {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(POWER_NETLIST)
  link_design bullhead_rte
  read_spef $::env(POWER_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
} message]} {
  check 0 "read the design: $message"
  finish
}

set macros {}
foreach cell [get_lib_cells */*] {
  if {![string match *_ASAP7_75t_* [get_name $cell]]} {
    lappend macros {*}[get_cells -quiet -filter "ref_name == [get_name $cell]" *]
  }
}

# standard-cell power is the design's total less every macro instance, so
# the macros' own clock and read power stays out of both windows
proc cell_power {window saif} {
  if {[catch {read_saif -scope $::scope $saif} message]} {
    check 0 "$window: read $saif: $message"
    finish
  }
  sta::redirect_string_begin
  report_activity_annotation
  report_power -digits 6
  report_power -instances $::macros -digits 6
  set report [sta::redirect_string_end]

  if {![regexp -line {^saif\s+(\d+)$} $report -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $report -> unannotated]} {
    check 0 "$window: no activity annotation in the report"
    finish
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {![regexp -line {^Total(\s+\S+){3}\s+(\S+)} $report -> - total]} {
    check 0 "$window: no total in the power report"
    finish
  }
  set number {[-+0-9.e]+}
  set macro_rows [regexp -all -inline -line "^\\s*$number\\s+$number\\s+$number\\s+($number)\\s+\\S+$" $report]
  if {[llength $macro_rows] != 2 * [llength $::macros]} {
    check 0 "$window: power of [expr {[llength $macro_rows] / 2}] of [llength $::macros] macros in the report"
    finish
  }
  set macro_total 0.0
  foreach {row value} $macro_rows {
    set macro_total [expr {$macro_total + $value}]
  }
  set cells [expr {1000.0 * ($total - $macro_total)}]
  check [expr {$share >= 95}] [format "%s: %.3f mW standard cells, %.3f mW macros, activity on %.1f%% of pins" \
    $window $cells [expr {1000.0 * $macro_total}] $share]
  return $cells
}

set busy [cell_power busy $::env(BUSY_SAIF)]
set parked [cell_power parked $::env(PARKED_SAIF)]
if {$busy <= 0} {
  check 0 "no standard-cell power in the busy window"
  finish
}
set ratio [expr {100.0 * $parked / $busy}]
check [expr {$ratio <= $limit}] [format "parked at %.1f%% of full load, limit %s%%" $ratio $limit]
finish
