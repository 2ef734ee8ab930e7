source flow/settings.tcl

proc stage_file {stage name} {
  file mkdir $::build_dir/$stage
  return $::build_dir/$stage/$name
}

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {stage name} {
  read_views
  read_db [stage_file $stage $name]
}

# both corners, each mode in a scene of its own at each corner
proc read_corner_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs [lmap lib $::fast_libs { expr {$lib in $::slow_libs ? [continue] : $lib} }]] {
    read_liberty $lib
  }
}

proc define_scenes {} {
  foreach mode $::modes {
    read_constraints $mode
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  set_mode [lindex $::modes 0]
}

proc open_corner_stage {stage name} {
  read_corner_views
  read_db [stage_file $stage $name]
  define_scenes
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
}

# a name or pattern in the constraints that finds nothing stops the flow,
# because the timer would only warn and drop that part of the constraint
proc strict_query {command args} {
  set found [::strict_$command {*}$args]
  if {"-of_objects" ni $args && [llength $args] && ![string match -* [lindex $args end]]} {
    foreach pattern [lindex $args end] {
      if {![llength [::strict_$command {*}[lrange $args 0 end-1] [list $pattern]]]} {
        error "constraints: $command $pattern matches nothing"
      }
    }
  }
  if {![llength $found]} {
    error "constraints: $command $args matches nothing"
  }
  return $found
}

proc read_constraints {mode} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::strict_$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc -mode $mode $::constraints_dir/$mode.sdc} message]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

# logic left without a load once the scan ports take over from the constants
proc remove_dead_cells {} {
  set removed 0
  while 1 {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set loaded 1
        }
      }
      if {$outputs && !$loaded} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      return $removed
    }
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

set_thread_count $threads

# setup and hold of every scene, and the clock arrival at the register and
# macro clock pins at the slow corner
proc write_timing_summary {stage} {
  set prefix [stage_file reports $stage]
  set summary [open $prefix.timing.rpt w]
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts $summary [format "%-12s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %7.1f hold_tns_ps %9.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1000} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    puts $summary [format "insertion_ps min %.1f mean %.1f max %.1f at %d clock pins" [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  close $summary
  report_checks -path_delay max -group_path_count 5 -scenes func_slow -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  set file [open $prefix.timing.rpt]
  puts [read $file]
  close $file
}

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# hold buffers of the repair, found by their names and classed by the worst
# early path through each
proc hold_buffer_class {block name} {
  set paths [find_timing_paths -path_delay min -scenes [lmap scene [sta::scenes] { $scene name }] \
    -through [get_pins $name/A] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return unconstrained
  }
  set start [get_full_name [[lindex $paths 0] startpoint]]
  set end [get_full_name [[lindex $paths 0] endpoint]]
  foreach pin [list $start $end] {
    set inst [$block findInst [file dirname $pin]]
    if {[string first / $pin] >= 0 && $inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return macro_pins
    }
  }
  if {[string first / $start] < 0} {
    return input_ports
  }
  if {[string first / $end] < 0} {
    return output_ports
  }
  if {[string match */SI $end]} {
    return scan_shift
  }
  return register_to_register
}

proc write_hold_buffer_report {stage {previous ""}} {
  set block [ord::get_db_block]
  set earlier [dict create]
  if {$previous ne ""} {
    set file [open [stage_file reports hold_buffers_$previous.txt]]
    foreach line [split [string trim [read $file]] \n] {
      dict set earlier [lindex $line 0] 1
    }
    close $file
  }

  set classes {input_ports scan_shift register_to_register macro_pins output_ports unconstrained}
  foreach class $classes {
    dict set counts $class 0
    dict set added $class 0
    dict set areas $class 0.0
  }
  set present [dict create]
  set list [open [stage_file reports hold_buffers_$stage.txt] w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set class [hold_buffer_class $block $name]
    set master [$inst getMaster]
    dict incr counts $class
    if {![dict exists $earlier $name]} {
      dict incr added $class
    }
    dict set areas $class [expr {[dict get $areas $class] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set present $name 1
    puts $list "$name $class [$master getName]"
  }
  close $list
  set removed [llength [lmap name [dict keys $earlier] { expr {[dict exists $present $name] ? [continue] : $name} }]]

  set report [open [stage_file reports hold_buffers_$stage.rpt] w]
  puts $report [format "%-22s %8s %8s %10s" class present added area_um2]
  foreach class [concat $classes total] {
    if {$class eq "total"} {
      set values [list [dict size $present] [tcl::mathop::+ {*}[dict values $added]] [tcl::mathop::+ {*}[dict values $areas]]]
    } else {
      set values [list [dict get $counts $class] [dict get $added $class] [dict get $areas $class]]
    }
    puts $report [format "%-22s %8d %8d %10.1f" $class {*}$values]
  }
  if {$previous ne ""} {
    puts $report "removed since $previous: $removed"
  }
  close $report
  set file [open [stage_file reports hold_buffers_$stage.rpt]]
  puts [read $file]
  close $file
}
