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
  set failed [catch {read_sdc $::constraints_dir/$mode.sdc} message]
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
