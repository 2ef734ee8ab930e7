source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage final $design.odb
read_spef [stage_file final $design.spef]
run_hook abstract

set lef [stage_file views $design.lef]
write_abstract_lef -bloat_occupied_layers $lef

# the whole outline is blocked on every layer in use, the supply layers too,
# which would cover the straps where the chip grid lands. Keep the supply
# layers free of obstructions, so that only the straps stand there as pins.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set dropping [expr {[lindex $words 1] in $supply_pin_layers}]
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file

foreach mode $modes {
  write_sdc -mode $mode [stage_file views $design.$mode.sdc]
}
