source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage cts tree.odb
set_wire_rc -clock -layer $clock_wire_layer
run_hook scan_order

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# the net at the end of the port buffers behind scan_in[i], and the buffer
# input that leads to scan_out[i]
proc chain_start {chain} {
  set net [[[ord::get_db_block] findBTerm "$::scan_in_port\[$chain\]"] getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# the walk stops at a net with other loads, such as a buffer that repair put
# on a flop's output, because rewiring that buffer would cut the logic it feeds
proc chain_end {chain} {
  set bterm [[ord::get_db_block] findBTerm "$::scan_out_port\[$chain\]"]
  set net [$bterm getNet]
  set sink $bterm
  while 1 {
    set driver [driver_of $net]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || $loads > 1} {
      return $sink
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
}

# flops in the order of a walk down the clock tree: the flops of each clock
# net together, nearest neighbour first, then the branches below it, the
# latest branch first, so that a chain seldom leaves a clock net and mostly
# steps to an earlier one where it does
estimate_parasitics -placement
set root [[$block findBTerm clk] getNet]
set order {}
set visited [dict create]
set stack [list $root]
set last_x 0
set last_y 0
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $::spare_prefix* [$inst getName]]} {
      continue
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst {*}[centre $inst]]
    } elseif {![$master isBlock] && ![$master isSequential] || [string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list [$output getNet] [get_property [get_pins [$output getName]] arrival_max_rise]]
        }
      }
    }
  }
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $last_x) + abs([lindex $flop 2] - $last_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $flops $best] inst last_x last_y
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }
  foreach branch [lsort -real -increasing -index 1 $branches] {
    lappend stack [lindex $branch 0]
  }
}

set count [llength $order]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    incr all_flops
  }
}
if {$count != $all_flops} {
  fail "the clock tree reaches $count of $all_flops scan flops"
}

# chain ends found before any scan input is moved
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend starts [chain_start $chain]
  lappend ends [chain_end $chain]
}
foreach inst $order {
  set shift_in [$inst findITerm SI]
  if {[$shift_in getNet] ne "NULL"} {
    $shift_in disconnect
  }
}

set report [open [stage_file reports scan_order.rpt] w]
set first 0
set leaf_steps 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set flops [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length

  set net [lindex $starts $chain]
  set clock_net ""
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_order_[$flop getName]"]
      $output connect $net
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$clock_net ne "" && $leaf ne $clock_net} {
      incr leaf_steps
    }
    set clock_net $leaf
  }

  set sink [lindex $ends $chain]
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
puts $report "steps between clock nets: $leaf_steps"
close $report

# logic left without a load, but for the spare cells, whose outputs are open
proc remove_dead_logic {} {
  set removed 0
  while 1 {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"
          || [string match $::spare_prefix* [$inst getName]]} {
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
set removed [remove_dead_logic]
puts "scan_order: $count flops in $scan_chains chains, $leaf_steps steps between clock nets, $removed cells left without a load removed"

write_db [stage_file cts ordered.odb]
