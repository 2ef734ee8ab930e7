source flow/common.tcl

# ports counted from the clk edge at the block's clk pin on the routed
# database: an input delay of 0 to the ideal edge leaves each path its own
# clock latency, so the period less the worst setup slack is how long before
# an edge a change must be made, and the worst hold slack gives how long
# after an edge it must wait
set ::clock_tree_built 1
open_corner_stage final $::env(SETTLING_DB)

proc settling {mode ports} {
  set_mode $mode
  set_input_delay 0 -clock clk [get_ports $ports]
  set period [get_property [get_clocks clk] period]
  set setup_paths [find_timing_paths -path_delay max -from [get_ports $ports] -scenes ${mode}_slow -group_path_count 1 -sort_by_slack]
  set hold_paths [find_timing_paths -path_delay min -from [get_ports $ports] -scenes ${mode}_fast -group_path_count 1 -sort_by_slack]
  if {![llength $setup_paths] || ![llength $hold_paths]} {
    fail "no timed path from $ports in $mode"
  }
  set setup_slack [get_property [lindex $setup_paths 0] slack]
  set hold_slack [get_property [lindex $hold_paths 0] slack]
  puts [format "settling: %s in %s must change at least %.1f ps before a clk edge at the slow corner (setup slack %.1f ps of %.1f at %s) and stay %.1f ps after it at the fast corner (hold slack %.1f ps at %s), at the block's clk pin, with 30 and 10 ps of uncertainty" \
    $ports $mode [expr {$period - $setup_slack}] $setup_slack $period [get_full_name [[lindex $setup_paths 0] pin]] \
    [expr {max(0.0, -$hold_slack)}] $hold_slack [get_full_name [[lindex $hold_paths 0] pin]]]
}

settling shift scan_en
settling func desc_*
