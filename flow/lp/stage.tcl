# a stage of the 1.0 flow or of the compact derivative, run with the settings
# of the compact derivative and then those of release 4.0. Every script reads
# flow/settings.tcl first, and flow/common.tcl after it, so both files are
# followed by 4.0's own.
proc read_release_settings {command code result operation} {
  switch -- [lindex $command end] {
    flow/settings.tcl {
      uplevel #0 {source flow/compact/settings.tcl}
      uplevel #0 {source flow/lp/settings.tcl}
    }
    flow/common.tcl {
      uplevel #0 {source flow/lp/common.tcl}
    }
  }
}

trace add execution source leave read_release_settings
source $::env(FLOW_STAGE)
