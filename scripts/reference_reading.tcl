source flow/common.tcl

# the register that the constraints take as the input delays' reference on a
# stage's database, read as the stage reads it, and the hold at the desc
# inputs in func at the fast corner
set references {}
proc note_reference {command operation} {
  set index [lsearch -exact $command -reference_pin]
  set clock [lsearch -exact $command -clock]
  set name [lindex $command [expr {$clock + 1}]]
  catch {set name [get_name $name]}
  if {$index >= 0 && $clock >= 0 && $name eq "clk"} {
    lappend ::references [get_full_name [lindex $command [expr {$index + 1}]]]
  }
}
trace add execution set_input_delay enter note_reference

set ::clock_tree_built 1
open_corner_stage $::env(READING_STAGE) $::env(READING_DB)
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(READING_PARASITICS) ne "extracted"} {
  estimate_parasitics -$::env(READING_PARASITICS)
}

set reference [join [lsort -unique $references] ,]
if {$reference eq ""} {
  fail "no input delay with a reference pin"
}
set paths [find_timing_paths -path_delay min -from [get_ports desc_*] -scenes func_fast -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "no hold path from the desc inputs"
}
set hold [get_property [lindex $paths 0] slack]
set endpoint [get_full_name [[lindex $paths 0] pin]]
puts [format "reading: %s %s references %s, desc hold %.1f ps at %s" \
  $::env(READING_STAGE) $::env(READING_DB) $reference $hold $endpoint]
