source flow/common.tcl

open_corner_stage place placed.odb
set_wire_rc -clock -layer $clock_wire_layer
run_hook cts

set block [ord::get_db_block]
set core [$block getCoreArea]

# unit gates beside the clock root, so that a parked unit stops its whole
# branch of the tree, trunk included
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[microns [$core yMin]] + 2 * $row_height}]
set unit_gates [get_cells $unit_gate_pattern]
if {[llength $unit_gates] < 5} {
  fail "expected a unit clock gate in each lane, the coefficient table, the distortion unit and the residual banks, found [llength $unit_gates]"
}
set row 0
foreach gate $unit_gates {
  set inst [$block findInst [get_full_name $gate]]
  place_inst -name [$inst getName] -location [list $root_x [expr {$root_y + $row * $row_height}]] -status PLACED
  incr row
}
detailed_placement

# macro clock pins leave the tree builder's sinks and are hung on the register
# tree afterwards, because it would build them a tree of their own. A pin
# behind its wrapper's access gate leaves with the gate, and the gate is hung
# in its place, with the pin's buffer behind it.
proc driver_of {net} {
  lindex [lmap driven [$net getITerms] { expr {[$driven isOutputSignal] ? $driven : [continue]} }] 0
}

set macro_clocks {}
set access_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set driver [[driver_of $net] getInst]
    set access ""
    if {[llength [lmap pattern $access_gate_patterns { expr {[string match $pattern [$driver getName]] ? 1 : [continue]} }]]} {
      set access $driver
      set input [$access findITerm CLK]
      set driver [[driver_of [$input getNet]] getInst]
      $input disconnect
      incr access_gates
    }
    lappend macro_clocks [list $iterm $driver $access]
    $iterm disconnect
  }
}
if {$access_gates != [llength $macro_clocks]} {
  fail "[llength $macro_clocks] macro clock pins, of which $access_gates behind an access gate"
}
puts "cts: [llength $macro_clocks] macro clock pins and their access gates taken off the tree"

set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster -apply_ndr none

# each macro's clock pins get a buffer of their own, because a pin takes 25 fF,
# fed from the branch of its unit gate whose arrival plus that buffer's delay
# comes nearest the target ahead of the mean arrival at the unit's registers
proc outputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}

proc unit_branches {gate} {
  set branches {}
  set registers {}
  set nets [outputs_of $gate]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend branches $inst
        lappend nets {*}[outputs_of $inst]
      } elseif {[string match ICG* $master]} {
        lappend nets {*}[outputs_of $inst]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
  }
  list $branches $registers
}

# the unit gate itself is no feed, because a long wire to a macro on its
# output slows its whole branch
proc nearest_feed {gate branches pin_x pin_y target delay} {
  set best_cost inf
  foreach buffer $branches {
    set output [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    lassign [centre_of [$buffer getBBox]] x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs([pin_arrival $output] + $delay - $target) + $::distance_weight * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $output
    }
  }
  return $best
}

# a register-group gate drives its registers itself where the tree gave it one
# buffer that feeds them alone, because that buffer drew 1.8 uW on the
# workload for about 11 registers within a few microns (power breakdown of
# release 3.1, clock tree buffers)
set register_gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match $register_gate_pattern [$inst getName]] ? $inst : [continue]}
}]
set direct_gates 0
foreach inst $register_gates {
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set leaf [[$buffer findITerm Y] getNet]
  set sinks [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set registers [lmap iterm $sinks { expr {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
  if {[llength $sinks] > $direct_gate_sinks || [llength $registers] != [llength $sinks]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [concat $sinks [$inst findITerm GCLK]] {
    lassign [centre_of [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > $direct_gate_span} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
  }
  [lindex $loads 0] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
  incr direct_gates
}
puts "cts: $direct_gates register-group gates drive their registers without a buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set distance_weight 0.2

set groups [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm gate access
  dict lappend groups "[[$iterm getInst] getName] [$gate getName] [$access getName]" $iterm
}
set hangs {}
set index 0
dict for {key iterms} $groups {
  lassign $key macro_name gate_name access_name
  set gate [$block findInst $gate_name]
  set access [$block findInst $access_name]
  lassign [unit_branches $gate] branches registers
  set arrivals [lmap iterm $registers { pin_arrival $iterm }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]
  lassign [centre_of [[lindex $iterms 0] getBBox]] pin_x pin_y
  set feed [nearest_feed $gate $branches $pin_x $pin_y $target [expr {$macro_buffer_delay + $access_gate_delay}]]
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clock_macro_buffer_$index"]
  set entry [$access findITerm CLK]
  $entry connect [$feed getNet]
  [$buffer findITerm A] connect [[$access findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  $access setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $access setPlacementStatus PLACED
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend hangs [list $macro_name $gate $branches $iterms $entry $pin_x $pin_y $target]
  incr index
}

# a second choice with the delay that each macro buffer was seen to add
estimate_parasitics -placement
set report [open [stage_file reports macro_clocks.rpt] w]
foreach hang $hangs {
  lassign $hang macro_name gate branches iterms input pin_x pin_y target
  set driver [driver_of [$input getNet]]
  set seen [expr {[pin_arrival [lindex $iterms 0]] - [pin_arrival $driver]}]
  set feed [nearest_feed $gate $branches $pin_x $pin_y $target $seen]
  if {[$feed getNet] ne [$input getNet]} {
    $input disconnect
    $input connect [$feed getNet]
  }
  puts $report [format "%-52s %-44s target %6.1f buffer %5.1f" $macro_name [[$feed getNet] getName] $target $seen]
}
close $report
estimate_parasitics -placement
foreach hang $hangs {
  lassign $hang macro_name gate branches iterms input pin_x pin_y target
  puts [format "cts: %s clock at %.1f ps against a target of %.1f" $macro_name [pin_arrival [lindex $iterms 0]] $target]
}

global_connect
detailed_placement

# long trunk nets, between tree cells, get double spacing. The width stays,
# because the router tapers wider clock wires to the cuts below them.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 0
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    if {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {!$leaf && $span >= $clock_trunk_length} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the double rule"

estimate_parasitics -placement
set report [stage_file reports clock_tree.rpt]
report_clock_latency -scenes func_slow > $report
report_clock_skew -scenes func_slow >> $report
report_cts >> $report

write_db [stage_file cts tree.odb]
