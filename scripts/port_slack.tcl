source flow/settings.tcl

set corner $::env(CORNER)
set view $::env(PORT_SLACK_VIEW)
set output $::env(PORT_SLACK_OUTPUT)
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
set ::clock_tree_built 1

proc fail {message} {
  puts "port_slack: $message"
  exit 1
}

# routed block, flat, as sign-off times it: one corner, the func constraints
# with the driving cells, and the parasitics of the routed design
if {$view eq "flat"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(PORT_SLACK_DB)
  read_spef $::env(PORT_SLACK_SPEF)
  read_sdc constraints/func.sdc

  # the outside registers of the wrapper are clocked like the reference pin
  # that the port budgets count from
  set latencies {}
  foreach clock {clk axi_clk} {
    set pin ""
    lassign [at_mean_arrival $clock] -> name -> pin
    if {$pin eq ""} {
      fail "no reference pin for $clock"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies [format "latency %s %s early %.2f late %.2f" $clock [get_full_name $pin] $early $late]
  }
} elseif {$view eq "model"} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $::env(PORT_SLACK_MODEL)
  read_verilog tests/cases/model_wrapper.v
  link_design bullhead_rte_wrapper

  # outside clock latencies from the flat run of the same corner
  set file [open $::env(PORT_SLACK_FLAT)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "latency"} {
      set ::outside_early([lindex $line 1]) [lindex $line 4]
      set ::outside_late([lindex $line 1]) [lindex $line 6]
    }
  }
  close $file
  if {![info exists ::outside_late(clk)] || ![info exists ::outside_late(axi_clk)]} {
    fail "no clock latencies in $::env(PORT_SLACK_FLAT)"
  }
  read_sdc tests/cases/model_wrapper.sdc
  set latencies {}
} else {
  fail "unknown view $view"
}

# endpoints that are neither timed nor ports with no path at all
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock -loops -verbose }
set open_endpoints {}
foreach line [split $unconstrained \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {![llength [get_ports -quiet $name]]} {
    puts $unconstrained
    fail "unconstrained endpoint $name in the $view view"
  }
}

# port groups of the interface
set groups {
  coef_     {coef_*}
  dq_       {dq_*}
  res_      {res_*}
  desc_     {desc_*}
  rec_      {rec_*}
  cost_     {cost_*}
  s_axi_    {s_axi_*}
  control   {rst_n axi_phase}
  scan      {scan_en scan_in* scan_out*}
}

proc worst_slack_of {side direction ports} {
  set worst ""
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || [string is alpha $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# the flat run is also read without the credit for the clock path that a
# launching register shares with the reference pin, which no chip-level path
# through the model can have
set passes [expr {$view eq "flat" ? {setup hold setup_unshared hold_unshared} : {setup hold}}]

set report [open $output w]
puts $report "corner $corner view $view"
foreach line $latencies {
  puts $report $line
}
foreach {group patterns} $groups {
  foreach direction {in out} {
    set ports [get_ports -quiet $patterns -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    if {![llength $ports]} {
      continue
    }
    set ::sta_crpr_enabled 1
    set line [format "group %-8s %-3s ports %4d" $group $direction [llength $ports]]
    foreach pass $passes {
      if {$pass eq "setup_unshared"} {
        set ::sta_crpr_enabled 0
      }
      append line [format " %s %8s" $pass [worst_slack_of [expr {[string match setup* $pass] ? "max" : "min"}] $direction $ports]]
    }
    set ::sta_crpr_enabled 1
    puts $report $line

    # ports without a path must be the same in both views
    foreach port $ports {
      if {[worst_slack_of max $direction $port] eq "none"} {
        puts $report "untimed [get_full_name $port]"
      }
    }
  }
}
close $report

set file [open $output]
puts [read $file]
close $file
