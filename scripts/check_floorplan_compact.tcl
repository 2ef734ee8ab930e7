source flow/settings.tcl

set failures 0
set passes 0
proc check {name ok {detail ""}} {
  if {$ok} {
    incr ::passes
    puts "pass  $name $detail"
  } else {
    incr ::failures
    puts "FAIL  $name $detail"
  }
}

proc finish {} {
  puts "check_floorplan: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0 || $::passes == 0}]
}

# the spare cells are set in the derivative's settings, which only its stage
# wrapper reads
set missing {}
foreach name {spare_prefix spare_mix spare_tie spare_groups} {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  check "spare cell settings" 0 "no [join $missing {, }] in the settings"
  finish
}

if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  check "read $::env(CHECK_DEF)" 0 $message
  finish
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::units}
}

# the flow's settings against the targets
check "signal layers M2 to M7" [expr {$signal_layers eq "M2-M7"}] $signal_layers
check "16 scan chains" [expr {$scan_chains == 16}] $scan_chains
check "supply pins on M8 and M9" [expr {$supply_pin_layers eq {M8 M9}}] $supply_pin_layers

# outline of the derivative
set die [$block getDieArea]
set width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set height [expr {[um [$die yMax]] - [um [$die yMin]]}]
check "outline in the settings equal to the die" \
  [expr {abs($width - $die_width) < 1e-6 && abs($height - $die_height) < 1e-6}] \
  [format "%s x %s um set, %.3f x %.3f um laid out" $die_width $die_height $width $height]
check "die area at most 21,500 um2" [expr {$width * $height <= 21500}] [format "%.1f um2" [expr {$width * $height}]]
set ratio [expr {$width / $height}]
check "die 1.24 to 1.26 wide for 1 high, long edges north and south" [expr {$ratio >= 1.24 && $ratio <= 1.26}] \
  [format "%.3f x %.3f um, %.3f" $width $height $ratio]

set rows [$block getRows]
if {![llength $rows]} {
  check "rows in $::env(CHECK_DEF)" 0 "none"
  finish
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site [[lindex $rows 0] getSite]
check "core on whole rows and sites" \
  [expr {[$core getDX] % [$site getWidth] == 0 && [$core getDY] % [$site getHeight] == 0}] \
  [format "%.3f x %.3f um, %g sites by %g rows" $core_width $core_height \
    [expr {double([$core getDX]) / [$site getWidth]}] [expr {double([$core getDY]) / [$site getHeight]}]]

# utilization at the floorplan and after placement
set floorplan_report $build_dir/reports/floorplan.rpt
if {[catch {
  set file [open $floorplan_report]
  set utilization [lindex [regexp -inline -line {^utilization_pct (\S+)$} [read $file]] 1]
  close $file
  check "floorplan utilization within 55% to 65%" [expr {$utilization >= 55 && $utilization <= 65}] "$utilization%"
} message]} {
  check "floorplan utilization" 0 "no figure in $floorplan_report: $message"
}

set cell_area 0.0
set standard_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] ne $tap_master} {
      set standard_area [expr {$standard_area + $area}]
    }
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set placed [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check "placed utilization at most 70%" [expr {$placed <= 70}] [format "%.1f%%" $placed]

# macros
set banks {}
set transposes {}
foreach inst $macros {
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks $inst } \
    $transpose_master { lappend transposes $inst }
}
check "four residual banks" [expr {[llength $banks] == 4}] [llength $banks]
check "four transpose buffers" [expr {[llength $transposes] == 4}] [llength $transposes]

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check "$name placed and fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  check "$name inside the core" [expr {[um [$box xMin]] >= $core_left && [um [$box xMax]] <= $core_right
    && [um [$box yMin]] >= $core_bottom && [um [$box yMax]] <= $core_top}]
  check "$name on the manufacturing grid" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  check "$name never turned by 90 degrees" [expr {[$inst getOrient] in {R0 MY MX R180}}] [$inst getOrient]
}

# macro pins on the routing tracks of their layer
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$tracks getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set positions [$tracks getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set origin [lindex $positions 0]
    set pitch [expr {[lindex $positions 1] - $origin}]
    if {($centre - $origin) % $pitch != 0} {
      incr off_track
    }
  }
}
check "macro pins on their layer's tracks" [expr {$off_track == 0}] "$off_track pins off track"

# keep-outs between macros, and around them for standard cells and spares
set keep [expr {round($macro_halo * $units)}]
foreach a $macros {
  set a_box [$a getBBox]
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set b_box [$b getBBox]
    set apart [expr {[$a_box xMax] + $keep <= [$b_box xMin] || [$b_box xMax] + $keep <= [$a_box xMin]
      || [$a_box yMax] + $keep <= [$b_box yMin] || [$b_box yMax] + $keep <= [$a_box yMin]}]
    check "[$a getName] and [$b getName] apart by the halo" $apart
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keep && [$box xMin] < [$halo xMax] + $keep
        && [$box yMax] > [$halo yMin] - $keep && [$box yMin] < [$halo yMax] + $keep} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
check "no standard cell in a macro keep-out" [expr {$intruders == 0}] "$intruders cells"

# banks in one row on the south edge, mirrored in pairs
set banks [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $banks]
if {[llength $banks] == 4} {
  check "banks mirrored in pairs" [expr {[lmap bank $banks { $bank getOrient }] eq {MY R0 MY R0}}] \
    [lmap bank $banks { $bank getOrient }]
  # the row stands one halo above the core edge, with routing below it
  set row_ok 1
  set bottoms {}
  foreach bank $banks {
    set box [$bank getBBox]
    lappend bottoms [format %.3f [um [$box yMin]]]
    if {[um [$box yMin]] - $core_bottom > 2 * $macro_halo || [um [$box xMax]] > $core_left + 0.75 * $core_width} {
      set row_ok 0
    }
  }
  check "banks in one row along the south-west edge" [expr {$row_ok && [llength [lsort -unique $bottoms]] == 1}] \
    "bottom at [lsort -unique $bottoms] um"

}

# transpose buffers with the pin edge towards their lane's logic
foreach inst $transposes {
  set box [$inst getBBox]
  set west_half [expr {[um [$box xMax]] <= $core_left + $core_width / 2}]
  set lane [expr {[string match u_inv_lane.* [$inst getName]] ? "inverse" : [string match u_fwd_lane.* [$inst getName]] ? "forward" : ""}]
  if {$lane eq ""} {
    set lane [expr {$west_half ? "forward" : "inverse"}]
  }
  set wanted [expr {$lane eq "forward" ? "MY" : "R0"}]
  check "[$inst getName] in the $lane lane half, oriented $wanted" \
    [expr {($lane eq "forward") == $west_half && [$inst getOrient] eq $wanted && [um [$box yMin]] >= $core_bottom + $core_height / 3}] \
    "[$inst getOrient] at [format %.1f [um [$box xMin]]] [format %.1f [um [$box yMin]]]"
}

# pin sides, halves and layers
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
proc side_of {bpin} {
  set box [$bpin getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong_side {}
set wrong_layer {}
set north {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    coef_* - dq_* { set wanted north }
    res_* - desc_* { set wanted west }
    rec_* - cost_* { set wanted east }
    default { set wanted south }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong_side "$name:unplaced"
    continue
  }
  set bpin [lindex $bpins 0]
  set side [side_of $bpin]
  set box [$bpin getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$side ne $wanted} {
    lappend wrong_side "$name:$side"
  } elseif {[string match coef_* $name] && $centre > $middle} {
    lappend wrong_side "$name:east_half"
  } elseif {[string match dq_* $name] && $centre < $middle} {
    lappend wrong_side "$name:west_half"
  }
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set layers [expr {$side in {north south} ? $pin_layers_vertical : $pin_layers_horizontal}]
  if {$layer ni $layers || $layer ni {M4 M5 M6 M7}} {
    lappend wrong_layer "$name:$layer"
  }
  if {$side eq "north"} {
    lappend north [list $centre $name]
  }
}
check "every pin on its side, coef_* in the west half and dq_* in the east half of the north edge" \
  [expr {![llength $wrong_side]}] [lrange $wrong_side 0 9]
check "pins on M5 and M7 north and south, M4 and M6 east and west, none above M7" \
  [expr {![llength $wrong_layer]}] [lrange $wrong_layer 0 9]

# quantizer pin order, west to east
proc bus_key {name} {
  regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} $name -> base bit
  list $base [expr {$bit eq "" ? 0 : $bit}]
}
set order {}
foreach group {{coef_valid coef_ready coef_last coef_tag coef_region coef_data}
               {dq_data dq_rate dq_tag dq_region dq_last dq_ready dq_valid}} {
  foreach base $group {
    set bits {}
    foreach pin $north {
      lassign [bus_key [lindex $pin 1]] pin_base bit
      if {$pin_base eq $base} {
        lappend bits [list $bit [lindex $pin 1]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend order [lindex $bit 1]
    }
  }
}
set placed_order [lmap pin [lsort -integer -index 0 $north] { lindex $pin 1 }]
set first_wrong [lsearch -exact [lmap placed $placed_order wanted $order { expr {$placed eq $wanted} }] 0]
check "north pins in the quantizer's pin order" [expr {$placed_order eq $order && [llength $order] > 0}] \
  "[llength $order] pins[expr {$first_wrong < 0 ? {} : ", [lindex $placed_order $first_wrong] where [lindex $order $first_wrong] belongs"}]"

# scan chains, traced from scan_in to scan_out through buffers and the
# inverter pairs that timing repair leaves on a routed layout
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc next_shift_input {net} {
  set visited 0
  set found {}
  set nets [list $net]
  while {[llength $nets] && $visited < 64} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr visited
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set nets [list $net]
  set visited 0
  while {[llength $nets] && $visited < 64} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# a metal-only change lists the spares that it uses, which are held as logic
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
  if {[catch {set file [open $::env(CHECK_USED_SPARES)]} message]} {
    check "read the list of used spares" 0 $message
    finish
  }
  set used_spares [split [string trim [read $file]] "\n"]
  close $file
  set unknown [lmap name $used_spares { expr {[$block findInst $name] eq "NULL" || ![string match ${spare_prefix}* $name] ? $name : [continue]} }]
  check "used spares listed, each a spare cell" [expr {[llength $used_spares] > 0 && ![llength $unknown]}] \
    "[llength $used_spares] listed[expr {[llength $unknown] ? ", not spare cells: [lrange $unknown 0 4]" : ""}]"
}

set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && (![string match ${spare_prefix}* [$inst getName]] || [$inst getName] in $used_spares)} {
    incr flops
  }
}
set lengths {}
set chained 0
set on_chain [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output_name "scan_out\[$chain\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    check "chain $chain" 0 "scan_in\[$chain\] has no net"
    continue
  }
  set net [$input getNet]
  set length 0
  set ok 1
  while {![reaches_port $net $output_name]} {
    set next [next_shift_input $net]
    if {[llength $next] != 1} {
      set ok 0
      break
    }
    incr length
    dict set on_chain [[lindex $next 0] getName] $chain
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
    if {$net eq "NULL" || $length > $flops} {
      set ok 0
      break
    }
  }
  check "chain $chain runs from scan_in to scan_out" $ok "$length flops"
  lappend lengths $length
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check "chain lengths within one flop" [expr {$spread <= 1}] "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
set chained_spares [lmap name [lsearch -all -inline [dict keys $on_chain] ${spare_prefix}*] { expr {$name in $used_spares ? [continue] : $name} }]
set chained [expr {[dict size $on_chain] - [llength $chained_spares]}]
check "every scan flop but the unused spares on a chain" [expr {$chained == $flops && $flops > 0}] "$chained of $flops"

# spare cells, in groups named ${spare_prefix}gNN_
set groups [dict create]
set strays {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {[regexp {^g[0-9]+_} [string range $name [string length $spare_prefix] end] group]} {
    dict lappend groups $spare_prefix$group $inst
  } else {
    lappend strays $name
  }
}
check "$spare_groups spare groups" [expr {[dict size $groups] == $spare_groups && ![llength $strays]}] \
  "[dict size $groups] groups[expr {[llength $strays] ? ", [llength $strays] spare cells in none, such as [lindex $strays 0]" : ""}]"

set wanted_mix [dict create {*}$spare_mix]
dict incr wanted_mix $spare_tie
set wrong_mix {}
dict for {group members} $groups {
  set mix [dict create]
  foreach inst $members {
    dict incr mix [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 $mix] ne [lsort -stride 2 $wanted_mix]} {
    lappend wrong_mix "$group:[llength $members]"
  }
}
set mix_text [join [lmap {master count} $wanted_mix { list $count [string tolower [lindex [split $master _] 0]] }] ", "]
check "every spare group of $mix_text" [expr {[dict size $groups] > 0 && ![llength $wrong_mix]}] \
  "[llength $wrong_mix] groups differ [lrange $wrong_mix 0 4]"

# tie, clock and output connections of the spares. A spare flop takes the
# clock of its neighbours up to the first gate below the root, so its clock is
# clk or the output of a gate clocked from clk.
# up the clock tree's buffers, where the layout has a tree
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set clock_net [[$block findBTerm clk] getNet]
set first_clocks [list $clock_net]
foreach gate $cells {
  if {![string match ICG* [[$gate getMaster] getName]] || [clock_source [[$gate findITerm CLK] getNet]] ne $clock_net} {
    continue
  }
  foreach output [$gate getITerms] {
    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      lappend first_clocks [$output getNet]
    }
  }
}
set root_clocked 0
set untied {}
set unclocked {}
set driving {}
set spare_flops 0
set unwired {}
dict for {group members} $groups {
  set tie_net NULL
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      continue
    }
    set sequential [[$inst getMaster] isSequential]
    incr spare_flops $sequential
    set used [expr {[$inst getName] in $used_spares}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$sequential && [$mterm getName] eq "CLK"} {
          if {$net ne "NULL"} {
            set net [clock_source $net]
          }
          if {$net eq "NULL" || $net ni $first_clocks} {
            lappend unclocked $pin
          } elseif {$net eq $clock_net} {
            incr root_clocked
          }
        } elseif {$used && ($net eq "NULL" || $net eq $tie_net)} {
          lappend unwired $pin
        } elseif {!$used && ($tie_net eq "NULL" || $net ne $tie_net)} {
          lappend untied $pin
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {!$used} {
          lappend driving $pin
        }
      } elseif {$used} {
        lappend unwired $pin
      }
    }
  }
}
check "every unused spare input on its group's tie net" [expr {[dict size $groups] > 0 && ![llength $untied]}] \
  "[llength $untied] pins off it [lrange $untied 0 4]"
if {[llength $used_spares]} {
  check "every used spare's inputs off the tie net and output loaded" [expr {![llength $unwired]}] \
    "[llength $unwired] pins not wired [lrange $unwired 0 4]"
}
check "every spare flop clocked from clk or a gate on clk" [expr {$spare_flops > 0 && ![llength $unclocked]}] \
  "$root_clocked on clk, [expr {$spare_flops - $root_clocked - [llength $unclocked]}] on gates, [llength $unclocked] elsewhere [lrange $unclocked 0 4]"
check "every unused spare output open" [expr {[dict size $groups] > 0 && ![llength $driving]}] \
  "[llength $driving] outputs with loads [lrange $driving 0 4]"
check "no unused spare flop on a scan chain" [expr {![llength $chained_spares]}] [lrange $chained_spares 0 4]

set spare_area 0.0
dict for {group members} $groups {
  foreach inst $members {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set share [expr {100 * $spare_area / $standard_area}]
check "spare cells 0.8% to 1.2% of the standard-cell area" [expr {$share >= 0.8 && $share <= 1.2}] \
  [format "%.1f of %.1f um2, %.2f%%" $spare_area $standard_area $share]

# spread: the farthest point of the rows from the centre of a group
set centres {}
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list [um [expr {$x / [llength $members]}]] [um [expr {$y / [llength $members]}]] $group]
}
set row_boxes [lmap row $rows { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set keepouts [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}]
set step [expr {round(2.0 * $units)}]
set farthest 0.0
set farthest_point {}
set samples 0
set far_samples 0
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  set spans {}
  foreach box $row_boxes {
    lassign $box left bottom right top
    if {$y >= $bottom && $y <= $top} {
      lappend spans $left $right
    }
  }
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    set in_row 0
    foreach {left right} $spans {
      if {$x >= $left && $x <= $right} {
        set in_row 1
        break
      }
    }
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set in_row 0
        break
      }
    }
    if {!$in_row} {
      continue
    }
    incr samples
    set point_x [um $x]
    set point_y [um $y]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set nearest [expr {min($nearest, hypot($point_x - $centre_x, $point_y - $centre_y))}]
    }
    if {$nearest > 16} {
      incr far_samples
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [format "%.1f %.1f" $point_x $point_y]
    }
  }
}
check "every point of the rows within 16 um of a spare group" [expr {$samples > 0 && [llength $centres] > 0 && $farthest <= 16}] \
  [format "farthest %.1f um at %s, %d of %d points on a 2 um grid beyond 16 um" $farthest $farthest_point $far_samples $samples]

# spare groups and cells in each ninth of the core
proc region_of {x y} {
  set column [expr {min(2, max(0, int(3 * ($x - $::core_left) / $::core_width)))}]
  set row [expr {min(2, max(0, int(3 * ($y - $::core_bottom) / $::core_height)))}]
  lindex {south-west south south-east west centre east north-west north north-east} [expr {3 * $row + $column}]
}
set kinds [lmap master [dict keys $wanted_mix] { string tolower [lindex [split $master _] 0] }]
set regions [dict create]
foreach centre $centres {
  lassign $centre x y group
  set region [region_of $x $y]
  dict incr regions "$region groups"
  foreach inst [dict get $groups $group] {
    if {[$inst getName] in $used_spares} {
      continue
    }
    set box [$inst getBBox]
    set kind [string tolower [lindex [split [[$inst getMaster] getName] _] 0]]
    dict incr regions "[region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] $kind"
  }
}
if {[llength $used_spares]} {
  puts "      spare cells left, [llength $used_spares] used"
}
puts [format "      %-11s %7s%s" region groups [join [lmap kind $kinds { format " %8s" $kind }] ""]]
foreach region {north-west north north-east west centre east south-west south south-east} {
  set counts [lmap kind [concat groups $kinds] { expr {[dict exists $regions "$region $kind"] ? [dict get $regions "$region $kind"] : 0} }]
  puts [format "      %-11s %7d%s" $region [lindex $counts 0] [join [lmap count [lrange $counts 1 end] { format " %8d" $count }] ""]]
}

finish
