# a stage or script of the 1.0 flow, run with the derivative's settings. Every
# script reads flow/settings.tcl first, so the derivative's file is read right
# after it each time and changes only what differs.
proc read_derivative_settings {command code result operation} {
  if {[lindex $command end] eq "flow/settings.tcl"} {
    uplevel #0 [list source [file join [file dirname $::derivative_stage_wrapper] settings.tcl]]
  }
}

set derivative_stage_wrapper [info script]
trace add execution source leave read_derivative_settings
source $::env(FLOW_STAGE)
