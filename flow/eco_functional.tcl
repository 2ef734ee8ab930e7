source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage start $design.odb
run_hook eco_functional
read_spef [stage_file start $design.spef]

set block [ord::get_db_block]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco_functional: 1.0 database, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# cells and their places in the 1.0 database
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "eco_functional: no instance $name"
  }
  return $inst
}

proc find_pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "eco_functional: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "eco_functional: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

# the net that a port's buffer drives into the core, or that drives a port's buffer
proc port_buffer {port} {
  set iterms [[[$::block findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} {
    fail "eco_functional: port $port has [llength $iterms] pins on its net"
  }
  return [[lindex $iterms 0] getInst]
}

proc add_cell {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    fail "eco_functional: no cell $master"
  }
  lappend ::added [odb::dbInst_create $::block $cell $name]
  return [lindex $::added end]
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# a new cell with its output on a new net, inputs given as pin net pairs
proc add_gate {master name output_pin inputs} {
  set cell [add_cell $master $name]
  foreach {pin net} $inputs {
    attach [$cell findITerm $pin] $net
  }
  set net [add_net ${name}_out]
  attach [$cell findITerm $output_pin] $net
  return $net
}

set added {}
set cell_and2 AND2x2_ASAP7_75t_R
set cell_or2 OR2x2_ASAP7_75t_R
set cell_inv INVx1_ASAP7_75t_R
set cell_buf BUFx4f_ASAP7_75t_R

# core reset

# reset_active samples !rst_n, and its QN output is the core reset, low while
# the core is in reset. The old rst_n tree is hung from it, and the register
# is fed from the port through an inverter of its own, ahead of its hold buffer.
set reset_register {reset_active$_DFF_P_}
set core_reset_n [pin_net [find_pin $reset_register QN]]
set reset_input [[port_buffer rst_n] findITerm Y]
set reset_input_net [pin_net $reset_input]
set tree_roots {}
foreach iterm [$reset_input_net getITerms] {
  if {$iterm ne $reset_input} {
    lappend tree_roots $iterm
  }
}

# the last buffer ahead of the register's D pin, and the polarity of its input
set sample [pin_net [find_pin $reset_register D]]
while 1 {
  set drivers [lmap iterm [$sample getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  set driver [[lindex $drivers 0] getInst]
  set driver_master [[$driver getMaster] getName]
  if {![string match HB* $driver_master] && ![string match BUF* $driver_master]} {
    fail "eco_functional: $reset_register is fed by $driver_master, not by a buffer"
  }
  set sample_buffer $driver
  set upstream [pin_net [$driver findITerm A]]
  if {[llength [$upstream getITerms]] > 2} {
    break
  }
  set sample $upstream
}

set root_net [add_gate $cell_buf eco_core_reset_buffer Y [list A $core_reset_n]]
foreach iterm $tree_roots {
  attach $iterm $root_net
}
set sample_net [add_gate $cell_inv eco_reset_sample_inverter Y [list A $reset_input_net]]
attach [$sample_buffer findITerm A] $sample_net
puts "eco_functional: rst_n tree of [llength $tree_roots] roots hung from $reset_register, [$sample_buffer getName] fed from the port"

# stream handshakes gated with the core reset, between the register's inverter
# and the port's output buffer
set handshake_reset [add_gate $cell_buf eco_handshake_reset_buffer Y [list A $core_reset_n]]
foreach port {desc_ready res_ready dq_ready coef_valid rec_valid cost_valid} {
  set output_pin [[port_buffer $port] findITerm A]
  set source [pin_net $output_pin]
  set gated [add_gate $cell_and2 eco_${port}_gate Y [list A $source B $handshake_reset]]
  attach $output_pin $gated
}

# descriptor tag

# registers of the scoreboard and the descriptor intake, by their names in
# the 1.0 netlist; every one has only QN, so each is read inverted
proc register_qn {name} {
  return [pin_net [find_pin $name QN]]
}

proc true_of {qn_net name} {
  return [add_gate $::cell_inv $name Y [list A $qn_net]]
}

set tag_in {}
foreach bit {0 1} {
  set net [pin_net [[port_buffer desc_data\[$bit\]] findITerm Y]]
  lappend tag_in $net
}
set tag_in_n [list [true_of [lindex $tag_in 0] eco_offered_tag0_inverter] [true_of [lindex $tag_in 1] eco_offered_tag1_inverter]]

set held_valid_n [register_qn {u_desc_in.held_valid$_SDFF_PP0_}]
set held_tag_n [list [register_qn {u_desc_in.held[0]$_DFFE_PP_}] [register_qn {u_desc_in.held[1]$_DFFE_PP_}]]
set held_valid [true_of $held_valid_n eco_held_valid_inverter]
set held_tag [list [true_of [lindex $held_tag_n 0] eco_held_tag0_inverter] [true_of [lindex $held_tag_n 1] eco_held_tag1_inverter]]
set desc_ready_n [register_qn {u_desc_in.desc_ready$_SDFF_PP0_}]
set desc_valid [pin_net [[port_buffer desc_valid] findITerm Y]]

# cost side of each slot: busy and cost not closed
set busy {}
set busy_n {}
set cost_open {}
foreach slot {0 1 2 3} {
  set slot_busy_n [register_qn "u_scoreboard.slot_busy\[$slot\]\$_SDFFE_PP0P_"]
  lappend busy_n $slot_busy_n
  lappend busy [true_of $slot_busy_n eco_slot_busy${slot}_inverter]
  set cost_closed_n [register_qn "u_scoreboard.cost_closed\[$slot\]\$_SDFF_PP0_"]
  lappend cost_open [add_gate $cell_and2 eco_cost_open$slot Y [list A [lindex $busy end] B $cost_closed_n]]
}

# the sample at the offered tag, loaded when the descriptor is taken
set low_pair [add_gate AO22x1_ASAP7_75t_R eco_cost_open_low Y [list A1 [lindex $cost_open 0] A2 [lindex $tag_in_n 0] B1 [lindex $cost_open 1] B2 [lindex $tag_in 0]]]
set high_pair [add_gate AO22x1_ASAP7_75t_R eco_cost_open_high Y [list A1 [lindex $cost_open 2] A2 [lindex $tag_in_n 0] B1 [lindex $cost_open 3] B2 [lindex $tag_in 0]]]
set offered_open [add_gate AO22x1_ASAP7_75t_R eco_cost_open_offered Y [list A1 $low_pair A2 [lindex $tag_in_n 1] B1 $high_pair B2 [lindex $tag_in 1]]]
set desc_ready [true_of $desc_ready_n eco_desc_ready_inverter]
set taken [add_gate $cell_and2 eco_taken Y [list A $desc_valid B $desc_ready]]
set taken_n [true_of $taken eco_taken_inverter]

# The register stores the sample itself, as synthesis stores every register,
# so the kit's QN-only flop gives its complement and an inverter the sample.
set sample_register {u_desc_in.held_cost_open$_DFFE_PP_}
set held_cost_open_n [add_net eco_held_cost_open_n]
set held_cost_open [true_of $held_cost_open_n eco_held_cost_open_inverter]
set sample_next [add_gate AO22x1_ASAP7_75t_R eco_held_cost_open_next Y [list A1 $taken A2 $offered_open B1 $taken_n B2 $held_cost_open]]
set register [add_cell SDFHx1_ASAP7_75t_R $sample_register]
attach [$register findITerm D] $sample_next
attach [$register findITerm QN] $held_cost_open_n

# clock, scan enable and chain from the nearest register of the descriptor
# intake: the new register follows it on its chain
set neighbour [find_inst {u_desc_in.held_valid$_SDFF_PP0_}]
attach [$register findITerm CLK] [pin_net [$neighbour findITerm CLK]]
attach [$register findITerm SE] [pin_net [$neighbour findITerm SE]]
set chain_next {}
foreach iterm [[pin_net [$neighbour findITerm QN]] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  fail "eco_functional: [$neighbour getName] drives [llength $chain_next] scan inputs"
}
attach [$register findITerm SI] [pin_net [$neighbour findITerm QN]]
attach [lindex $chain_next 0] $held_cost_open_n
puts "eco_functional: $sample_register follows [$neighbour getName] on its chain, ahead of [[[lindex $chain_next 0] getInst] getName]"

# held tag decoded, while a descriptor is held
set hold_here {}
set held_here {}
foreach slot {0 1 2 3} {
  set bit0 [expr {$slot & 1 ? [lindex $held_tag 0] : [lindex $held_tag_n 0]}]
  set bit1 [expr {$slot & 2 ? [lindex $held_tag 1] : [lindex $held_tag_n 1]}]
  lappend held_here [add_gate AND3x1_ASAP7_75t_R eco_held_slot$slot Y [list A $held_valid B $bit1 C $bit0]]
}

# each slot_busy register kept set from the edge that takes a descriptor of
# its tag with the sample set, and while that descriptor is held, never
# against the reset, which is taken from the root of the reset tree to keep
# the load of reset_active low
set hold [add_gate AND3x1_ASAP7_75t_R eco_hold_valid Y [list A $held_valid B $held_cost_open C $root_net]]
set taken_live [add_gate $cell_and2 eco_taken_live Y [list A $taken B $root_net]]
foreach slot {0 1 2 3} {
  set name "u_scoreboard.slot_busy\[$slot\]\$_SDFFE_PP0P_"
  set d_pin [find_pin $name D]
  set keep [add_gate AND3x1_ASAP7_75t_R eco_slot_keep$slot Y [list A $hold B [lindex $busy $slot] C [lindex $held_here $slot]]]
  set bit0 [expr {$slot & 1 ? [lindex $tag_in 0] : [lindex $tag_in_n 0]}]
  set bit1 [expr {$slot & 2 ? [lindex $tag_in 1] : [lindex $tag_in_n 1]}]
  set take [add_gate AND4x1_ASAP7_75t_R eco_slot_take$slot Y [list A $taken_live B [lindex $cost_open $slot] C $bit1 D $bit0]]
  set next [add_gate OR3x1_ASAP7_75t_R eco_slot_busy${slot}_next Y [list A [pin_net $d_pin] B $keep C $take]]
  attach $d_pin $next
}

# status: the held tag reads busy. The read data mux of the register file is
# found as the loads in u_axi_regs of slot_busy and of its buffers and
# inverters, each with its polarity.
proc loads_through_buffers {net inverted pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $pattern [$inst getName]]} {
      lappend found [list $iterm $inverted]
    } elseif {[regexp {^(INV|BUF|HB|CKINV|CKBUF)} $master]} {
      set flip [regexp {^(INV|CKINV)} $master]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[loads_through_buffers [$output getNet] [expr {$inverted ^ $flip}] $pattern]
      }
    }
  }
  return $found
}

foreach slot {0 1 2 3} {
  set status_busy [add_gate $cell_or2 eco_status_busy$slot Y [list A [lindex $busy $slot] B [lindex $held_here $slot]]]
  set status_loads [loads_through_buffers [lindex $busy_n $slot] 1 u_axi_regs.*]
  if {![llength $status_loads]} {
    fail "eco_functional: slot_busy\[$slot\] reaches no pin of u_axi_regs"
  }
  set status_busy_n ""
  foreach load $status_loads {
    lassign $load iterm inverted
    if {$inverted} {
      if {$status_busy_n eq ""} {
        set status_busy_n [true_of $status_busy eco_status_busy${slot}_inverter]
      }
      attach $iterm $status_busy_n
    } else {
      attach $iterm $status_busy
    }
  }
  puts "eco_functional: status bit $slot, [llength $status_loads] pins of u_axi_regs moved"
}

puts "eco_functional: [llength $added] cells added"
global_connect

# new cells placed at the middle of the pins they meet, then legalised with
# every other cell locked. The fill is taken out first and placed again after.
remove_fillers
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [[lindex [$bterm getBPins] 0] getBBox] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setPlacementStatus PLACED
}

proc legalise_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route_changed_cells {report} {
  set touched {}
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed $name]} {
      if {[dict get $::placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
      }
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_functional: $moved placed cells changed or moved, [dict size $touched] nets to route again"
  global_route -end_incremental

  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc [stage_file reports $report.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# the new logic, placed and routed
set placed $before
global_route -start_incremental
legalise_new_cells
write_def [stage_file place placed.def]
route_changed_cells eco_functional_drc
extract_and_read [stage_file route eco_functional.spef]
set setup_routed [worst_slack -max]
set hold_routed [worst_slack -min]
puts [format "eco_functional: routed, setup %.1f ps, hold %.1f ps" $setup_routed $hold_routed]

# a repair round where the new paths miss, on the extracted parasitics
if {$setup_routed < 0 || $hold_routed < $eco_hold_margin} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design
  if {$setup_routed < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
  }
  if {$hold_routed < $eco_hold_margin} {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_delay_cells
  }
  legalise_new_cells
  write_def [stage_file place placed.def]
  route_changed_cells eco_functional_repair_drc
}
check_antennas -report_file [stage_file reports antenna_eco_functional.rpt]
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added_count
  }
}
puts "eco_functional: $added_count cells added to 1.0 before fill"

# fill, and the views for sign-off as the final stage writes them
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db [stage_file final $design.odb]
write_def [stage_file final $design.def]
write_verilog -remove_cells $fill_cells [stage_file final $design.v]

extract_and_read [stage_file final $design.spef]
write_timing_summary eco_functional
write_hold_buffer_report eco_functional
puts [format "eco_functional: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
