source flow/1200/eco.tcl
