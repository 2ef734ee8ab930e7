source flow/common.tcl

# scan_en on the routed database in shift, counted from the clk edge at the
# block's clk pin: an input delay of 0 to the ideal edge leaves each path its
# own tree latency, so the period less the setup slack is the time that a
# change of scan_en needs before the next edge, and the hold slack the time
# for which it must stay after an edge
set ::clock_tree_built 1
open_corner_stage final $::env(SETTLING_DB)
set_mode shift
set_input_delay 0 -clock clk [get_ports scan_en]

set period [get_property [get_clocks clk] period]
set setup_paths [find_timing_paths -path_delay max -from [get_ports scan_en] -scenes shift_slow -group_path_count 1 -sort_by_slack]
set hold_paths [find_timing_paths -path_delay min -from [get_ports scan_en] -scenes shift_fast -group_path_count 1 -sort_by_slack]
if {![llength $setup_paths] || ![llength $hold_paths]} {
  fail "no timed path from scan_en in shift"
}
set setup_slack [get_property [lindex $setup_paths 0] slack]
set hold_slack [get_property [lindex $hold_paths 0] slack]
puts [format "settling: scan_en must change at least %.1f ps before a clk edge at the slow corner (setup slack %.1f ps of %.1f at %s) and stay for %.1f ps after it at the fast corner (hold slack %.1f ps at %s), at the block's clk pin, with 30 and 10 ps of uncertainty" \
  [expr {$period - $setup_slack}] $setup_slack $period [get_full_name [[lindex $setup_paths 0] pin]] \
  [expr {max(0.0, -$hold_slack)}] $hold_slack [get_full_name [[lindex $hold_paths 0] pin]]]
