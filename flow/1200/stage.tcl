# a stage or script of the 1.0 flow, run with the grade's settings. Every
# script reads flow/settings.tcl first, so the grade's file is read right
# after it each time and changes only what differs.
proc read_grade_settings {command code result operation} {
  if {[lindex $command end] eq "flow/settings.tcl"} {
    uplevel #0 [list source [file join [file dirname $::grade_stage_wrapper] settings.tcl]]
  }
}

set grade_stage_wrapper [info script]
trace add execution source leave read_grade_settings
source $::env(FLOW_STAGE)
