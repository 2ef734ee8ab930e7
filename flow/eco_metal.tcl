source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage start $design.odb
run_hook eco_metal
read_spef [stage_file start $design.spef]

set block [ord::get_db_block]
write_timing_summary eco_metal_before

# cells and places of release 3.0, held to at the end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# registers by their RTL names, as synthesis wrote them (name$_KIND_, with
# the brackets of a bus escaped in the database)
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} {
    dict set registers [string map {\\ ""} $rtl_name] $inst
  }
}

proc register {rtl_name} {
  if {![dict exists $::registers $rtl_name]} {
    fail "eco_metal: no register $rtl_name"
  }
  return [dict get $::registers $rtl_name]
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "eco_metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

proc register_pin {rtl_name pin} {
  return [[register $rtl_name] findITerm $pin]
}

proc register_qn {rtl_name} {
  return [pin_net [register_pin $rtl_name QN]]
}

# the one inverter on a register's QN: the register's true value
proc register_q {rtl_name} {
  set found {}
  foreach iterm [[register_qn $rtl_name] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match INV* $master]} {
      lappend found [pin_net [[$iterm getInst] findITerm Y]]
    }
  }
  if {[llength $found] != 1} {
    fail "eco_metal: $rtl_name has [llength $found] inverters on QN"
  }
  return [lindex $found 0]
}

proc driving_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_of {net} {
  set driver [driving_cell $net]
  if {$driver eq ""} {
    fail "eco_metal: [$net getName] has no driving cell"
  }
  return $driver
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets whose pins change, routed again at the end, and the spares' tie nets,
# which are held from repair and taken out of that hold while they change
set changed [dict create]
set untouched {}
proc mark {net} {
  dict set ::changed [$net getName] $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    if {[$old isDoNotTouch]} {
      lappend ::untouched $old
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

# the data input of a register's enable mux: the input of the gate on its D
# pin whose fan-in reaches the registers named by a pattern within a few
# levels, found to insert a change of the value that the register loads
proc fan_in_reaches {net pattern depth} {
  if {$depth == 0} {
    return 0
  }
  set driver [driving_cell $net]
  if {$driver eq ""} {
    return 0
  }
  if {[string match $pattern [$driver getName]]} {
    return 1
  }
  if {[string match SDF* [[$driver getMaster] getName]]} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [fan_in_reaches [$iterm getNet] $pattern [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc mux_data_pins {rtl_name pattern} {
  set gate [driver_of [pin_net [register_pin $rtl_name D]]]
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [fan_in_reaches [$iterm getNet] $pattern 6]} {
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
  }
  if {[dict size $nets] != 1} {
    fail "eco_metal: the D gate of $rtl_name has [dict size $nets] inputs from $pattern"
  }
  return [lindex [dict values $nets] 0]
}

# spare cells, named PREFIXgNN_KIND_N, each taken once: the free one of a
# kind nearest to a point
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(g\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> group kind]} {
    dict lappend spares $kind $inst
  }
}
set used {}

proc nearest_spare {kind point {filter ""}} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $kind] {
    if {$inst in $::used || ($filter ne "" && ![{*}$filter $inst])} {
      continue
    }
    lassign [location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "eco_metal: no free spare $kind"
  }
  return $best
}

proc centre {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the places that a gate meets: drivers of its input nets, and the cells of
# the pins that its output takes over
proc meeting_points {inputs loads} {
  set points {}
  foreach {pin net} $inputs {
    lappend points [location [driver_of $net]]
  }
  foreach iterm $loads {
    lappend points [location [$iterm getInst]]
  }
  return $points
}

set mapping {}

# a spare gate of a kind, nearest to the places that it meets, its inputs
# cut from the tie net and wired to the given nets, and its output on a new
# net that takes over the given load pins
proc spare_gate {function kind inputs output_pin loads {filter ""}} {
  set points [meeting_points $inputs $loads]
  set gate [nearest_spare $kind [centre $points] $filter]
  lappend ::used $gate
  $gate setDoNotTouch 0
  foreach {pin net} $inputs {
    attach [$gate findITerm $pin] $net
  }
  set output [odb::dbNet_create $::block eco_[string map {" " _} $function]]
  attach [$gate findITerm $output_pin] $output
  foreach iterm $loads {
    attach $iterm $output
  }
  set reach 0
  lassign [location $gate] gx gy
  foreach point $points {
    set reach [expr {max($reach, abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy))}]
  }
  lappend ::mapping [list [$gate getName] $function $inputs [$output getName] [lmap iterm $loads { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }] [microns $reach]]
  return $output
}

proc spare_inverter {function net loads} {
  return [spare_gate $function invx2 [list A $net] Y $loads]
}

# HALT_ON_ERROR

# the register is a spare flop on the axi_clk tree, the one nearest to the
# ENABLE register, whose clock net it shares up to the axi_clk gate
set enable_register u_axi_regs.control_enable
proc clock_root {net} {
  while 1 {
    set driver [driving_cell $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match CKBUF* $master]} {
      return [$driver getName]
    }
    set net [pin_net [$driver findITerm A]]
  }
}
set axi_clock_gate [clock_root [pin_net [register_pin $enable_register CLK]]]
proc on_axi_clock {inst} {
  return [expr {[clock_root [pin_net [$inst findITerm CLK]]] eq $::axi_clock_gate}]
}
set halt_register [nearest_spare sdfhx1 [location [register $enable_register]] on_axi_clock]
lappend used $halt_register
$halt_register setDoNotTouch 0
set halt_n [odb::dbNet_create $block eco_control_halt_n]
attach [$halt_register findITerm QN] $halt_n

# its load: bit 1 of the written value where the CONTROL write enable is
# high, its own value where it is low, and 0 in the AXI4-Lite reset. The write
# enable is the select of the ENABLE register's load, the net of its D logic
# that comes from the written word within two levels.
set enable_gate [driver_of [pin_net [register_pin $enable_register D]]]
set write_enable ""
foreach iterm [$enable_gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [fan_in_reaches $net {u_axi_regs.write_word*} 2]
      && ![fan_in_reaches $net {u_axi_regs.write_value*} 2]} {
    set write_enable $net
  }
}
if {$write_enable eq ""} {
  fail "eco_metal: no write enable of CONTROL in the D logic of $enable_register"
}
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets {*}[buffer_tree [pin_net [$inst findITerm Y]]]
    }
  }
  return $nets
}
set reset_n ""
set reset_tree [buffer_tree [[$block findBTerm s_axi_aresetn] getNet]]
foreach iterm [$enable_gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL"} {
    foreach inner [[driver_of $net] getITerms] {
      if {[$inner isInputSignal] && [$inner getNet] in $reset_tree} {
        set reset_n [$inner getNet]
      }
    }
  }
}
if {$reset_n eq ""} {
  fail "eco_metal: no s_axi_aresetn in the D logic of $enable_register"
}
set written_n [register_qn {u_axi_regs.write_value[1]}]
set write_enable_n [spare_inverter "control write enable n" $write_enable {}]
set halt_load [spare_gate "control halt load" aoi22x1 [list A1 $write_enable A2 $written_n B1 $write_enable_n B2 $halt_n] Y {}]
set halt_next_n [spare_gate "control halt next n" nand2x1 [list A $reset_n B $halt_load] Y {}]
set halt_next [spare_inverter "control halt next" $halt_next_n [list [$halt_register findITerm D]]]

# intake halted while HALT_ON_ERROR and an ERROR bit are 1. The bits of
# error[1] and error[2] are taken from the inverters beside their registers,
# because their QN nets run to the register file on M5 to M7.
set error_far {}
foreach bit {1 2} {
  lappend error_far [spare_inverter "error $bit n" [register_q "u_axi_regs.error\[$bit\]"] {}]
}
set error_far_any [spare_gate "error 1 or 2" nand2x1 [list A [lindex $error_far 0] B [lindex $error_far 1]] Y {}]
set error_near_any [spare_gate "error 0 or 3" nand2x1 [list A [register_qn {u_axi_regs.error[0]}] B [register_qn {u_axi_regs.error[3]}]] Y {}]
set no_error [spare_gate "no error" nor2x1 [list A $error_near_any B $error_far_any] Y {}]
set halted [spare_gate "intake halted" nor2x1 [list A $halt_n B $no_error] Y {}]

# desc_ready loads the intake condition with the halt masked out
set ready_d [register_pin u_desc_in.desc_ready D]
set ready_next_n [spare_inverter "desc ready next n" [pin_net $ready_d] {}]
spare_gate "desc ready next" nor2x1 [list A $ready_next_n B $halted] Y [list $ready_d]

# read-back: ID version 2 and CONTROL bit 1. read_word[5:1] zero selects ID
# (read_word[0] 0) or CONTROL (1); the read data bits are changed ahead of the
# read data registers' enable mux.
set word_n {}
foreach bit {0 1 2 3 4 5} {
  lappend word_n [register_qn "u_axi_regs.read_word\[$bit\]"]
}
set word0 [register_q {u_axi_regs.read_word[0]}]
set word_12 [spare_gate "read word 1 or 2" nand2x1 [list A [lindex $word_n 1] B [lindex $word_n 2]] Y {}]
set word_34 [spare_gate "read word 3 or 4" nand2x1 [list A [lindex $word_n 3] B [lindex $word_n 4]] Y {}]
set word_1234_zero [spare_gate "read word 1 to 4 zero" nor2x1 [list A $word_12 B $word_34] Y {}]
set word_high [spare_gate "read word 1 to 5 not zero" nand2x1 [list A $word_1234_zero B [lindex $word_n 5]] Y {}]

set data0_pins [mux_data_pins {u_axi_regs.s_axi_rdata[0]} {u_axi_regs.read_word*}]
set data0 [pin_net [lindex $data0_pins 0]]
set data0_kept_n [spare_gate "read data 0 kept n" oai22x1 [list A1 $word_high A2 $word0 B1 $data0 B2 $data0] Y {}]
spare_inverter "read data 0" $data0_kept_n $data0_pins

set data1_pins [mux_data_pins {u_axi_regs.s_axi_rdata[1]} {u_axi_regs.read_word*}]
set data1 [pin_net [lindex $data1_pins 0]]
set data1_set [spare_gate "read data 1 set" aoi22x1 [list A1 $word0 A2 $halt_n B1 $word_high B2 $word_high] Y {}]
set data1_n [spare_gate "read data 1 n" nor2x1 [list A $data1 B $data1_set] Y {}]
spare_inverter "read data 1" $data1_n $data1_pins

# scan: the register joins the chain of its nearest register that stands on a
# chain of fewer flops than the longest, ahead of that register's successor
proc chain_next {inst} {
  set found {}
  foreach iterm [[pin_net [$inst findITerm QN]] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

# each chain walked back from its scan output, through buffers and inverters
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set driver [driving_cell $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [pin_net [$driver findITerm A]]
    } elseif {[string match SDF* $master]} {
      dict set chain_of [$driver getName] $chain
      incr length
      set net [pin_net [$driver findITerm SI]]
    } else {
      fail "eco_metal: $master [$driver getName] on chain $chain"
    }
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1 || ![string match scan_in* [[lindex $ports 0] getName]]} {
    fail "eco_metal: chain $chain ends at [$net getName]"
  }
  dict set chain_length $chain $length
}
set longest [tcl::mathfunc::max {*}[dict values $chain_length]]
puts "eco_metal: [dict size $chain_length] chains of [tcl::mathfunc::min {*}[dict values $chain_length]] to $longest flops"

lassign [location $halt_register] hx hy
set neighbour ""
set neighbour_distance 0
dict for {name chain} $chain_of {
  if {[dict get $chain_length $chain] >= $longest || [llength [chain_next [$block findInst $name]]] != 1} {
    continue
  }
  lassign [location [$block findInst $name]] x y
  set distance [expr {abs($x - $hx) + abs($y - $hy)}]
  if {$neighbour eq "" || $distance < $neighbour_distance} {
    set neighbour [$block findInst $name]
    set neighbour_distance $distance
  }
}
if {$neighbour eq ""} {
  fail "eco_metal: no chain shorter than $longest flops"
}
set successor [lindex [chain_next $neighbour] 0]
attach [$halt_register findITerm SI] [pin_net [$neighbour findITerm QN]]
attach $successor $halt_n
attach [$halt_register findITerm SE] [pin_net [$neighbour findITerm SE]]
set halt_chain [dict get $chain_of [$neighbour getName]]
puts [format "eco_metal: %s joins chain %d (%d flops) after %s, %.1f um away, ahead of %s" [$halt_register getName] $halt_chain \
  [dict get $chain_length $halt_chain] [$neighbour getName] [microns $neighbour_distance] [[$successor getInst] getName]]

# the list of spares used, for the floorplan check, and the mapping
set report [open [stage_file reports used_spares.txt] w]
foreach inst $used {
  puts $report [$inst getName]
}
close $report
set report [open [stage_file reports spare_registers.txt] w]
puts $report "[$halt_register getName] u_axi_regs.control_halt"
close $report
set report [open [stage_file reports eco_metal_mapping.rpt] w]
puts $report [format "%-24s %-28s %-28s %s" spare function output "inputs / loads taken over / farthest pin met"]
puts $report [format "%-24s %-28s %-28s %s" [$halt_register getName] "HALT_ON_ERROR register" [$halt_n getName] \
  "D [[pin_net [$halt_register findITerm D]] getName], SI [[pin_net [$halt_register findITerm SI]] getName], SE [[pin_net [$halt_register findITerm SE]] getName], clock [[pin_net [$halt_register findITerm CLK]] getName]"]
foreach entry $mapping {
  lassign $entry gate function inputs output loads reach
  set input_text [join [lmap {pin net} $inputs { expr {"$pin [$net getName]"} }] ", "]
  puts $report [format "%-24s %-28s %-28s %s / %s / %.1f um" $gate $function $output $input_text [join $loads ", "] $reach]
}
close $report
puts "eco_metal: [llength $used] spare cells used, [dict size $changed] nets to route"

# Only the changed nets are routed, within M2 to M4, each net's wire drawn
# anew. Every other net is held as it is, so the router moves none to make way.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_routing_layers -signal M2-M4
global_route -start_incremental
global_route -end_incremental
detailed_route -first_nets [dict keys $changed] -no_timing -verbose 1 -output_drc [stage_file reports eco_metal_drc.rpt]
foreach net $held {
  $net setDoNotTouch 0
}
foreach net $untouched {
  $net setDoNotTouch 1
}

# no cell added, removed, moved or resized
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
  fail "eco_metal: $moved cells differ from release 3.0"
}

write_db [stage_file final $design.odb]
write_def [stage_file final $design.def]
write_verilog -remove_cells $fill_cells [stage_file final $design.v]

extract_and_read [stage_file final $design.spef]
write_timing_summary eco_metal

# the paths through the new logic, at both corners in both modes: the worst
# setup and hold slack of each, and the full reports
proc sta_cell {inst} {
  return [get_cells [$inst getName]]
}
set halt_cell [sta_cell $halt_register]
set ready_cell [sta_cell [register u_desc_in.desc_ready]]
set error_cells [lmap bit {0 1 2 3} { sta_cell [register "u_axi_regs.error\[$bit\]"] }]
set word_cells [lmap bit {0 1 2 3 4 5} { sta_cell [register "u_axi_regs.read_word\[$bit\]"] }]
set data_cells [lmap bit {0 1} { sta_cell [register "u_axi_regs.s_axi_rdata\[$bit\]"] }]
set new_paths [list \
  "desc_valid to desc_ready" [list -from [get_ports desc_valid] -to $ready_cell] \
  "control_halt to desc_ready" [list -from $halt_cell -to $ready_cell] \
  "error to desc_ready" [list -from $error_cells -to $ready_cell] \
  "write_value\[1\] to control_halt" [list -from [sta_cell [register {u_axi_regs.write_value[1]}]] -to $halt_cell] \
  "s_axi_aresetn to control_halt" [list -from [get_ports s_axi_aresetn] -to $halt_cell] \
  "s_axi_awvalid to control_halt" [list -from [get_ports s_axi_awvalid] -to $halt_cell] \
  "read_word\[3\] to control_halt (scan)" [list -from [sta_cell $neighbour] -to [get_pins [$halt_register getName]/SI]] \
  "control_halt to read_word\[2\] (scan)" [list -from $halt_cell -to [get_pins [[$successor getInst] getName]/SI]] \
  "control_halt to s_axi_rdata\[1\]" [list -from $halt_cell -to $data_cells] \
  "read_word to s_axi_rdata\[1:0\]" [list -from $word_cells -to $data_cells]]
set table [open [stage_file reports eco_metal_paths.txt] w]
puts $table [format "%-36s %s" path [join [lmap mode $modes { format "%12s %12s %12s %12s" "$mode SS max" "$mode FF max" "$mode SS min" "$mode FF min" }] " "]]
set paths [stage_file reports eco_metal_paths.rpt]
file delete $paths
foreach {label selection} $new_paths {
  set row {}
  foreach mode $modes {
    foreach delay {max min} {
      foreach corner {slow fast} {
        set found [find_timing_paths -path_delay $delay {*}$selection -scenes ${mode}_$corner -group_path_count 1 -endpoint_path_count 1]
        dict set row "$mode $corner $delay" [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "none"}]
        report_checks -path_delay $delay {*}$selection -scenes ${mode}_$corner -fields {slew cap fanout} -digits 1 >> $paths
      }
    }
  }
  puts $table [format "%-36s %s" $label [join [lmap mode $modes { format "%12s %12s %12s %12s" [dict get $row "$mode slow max"] \
    [dict get $row "$mode fast max"] [dict get $row "$mode slow min"] [dict get $row "$mode fast min"] }] " "]]
}
close $table
puts [read [open [stage_file reports eco_metal_paths.txt]]]

# slew and load of each new net at the slow corner in func
set_mode func
set nets [open [stage_file reports eco_metal_nets.txt] w]
puts $nets [format "%-32s %8s %10s %10s" net "wire um" "load fF" "slew ps"]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set length 0
    if {[$net getWire] ne "NULL"} {
      set length [microns [[$net getWire] getLength]]
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set load [get_property [get_nets [$net getName]] capacitance]
    puts $nets [format "%-32s %8.1f %10.2f %10.1f" [$net getName] $length $load $slew]
  }
}
close $nets
puts [read [open [stage_file reports eco_metal_nets.txt]]]
