# a database with its extracted parasitics beside it is timed with them read
# before the constraints, as sign-off reads them, so that the input delays
# count from the register that sign-off takes as the reference
proc open_corner_stage {stage name} {
  read_corner_views
  read_db [stage_file $stage $name]
  set parasitics [file rootname [stage_file $stage $name]].spef
  if {[file exists $parasitics]} {
    read_spef $parasitics
  }
  define_scenes
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}
