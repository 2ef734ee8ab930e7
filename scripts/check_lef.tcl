source flow/settings.tcl

set lef $::env(CHECK_LEF)
set netlist $::env(CHECK_NETLIST)
set sources_file $::env(CHECK_SOURCES)
set passed 0
set failed 0

proc verdict {ok message} {
  if {$ok} {
    incr ::passed
    puts "pass  $message"
  } else {
    incr ::failed
    puts "FAIL  $message"
  }
}

proc finish {} {
  puts "check_lef: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# ports of the netlist
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_verilog $netlist
link_design $design
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set ports [plain [$bterm getName]] [$bterm getIoType]
}

# the abstract as the chip reads it
read_lef -library $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  verdict 0 "$lef has no macro $design"
  finish
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "size %.3f x %.3f um against the outline %.3f x %.3f um" $width $height $die_width $die_height]

set pins [dict create]
set supply [dict create]
foreach mterm [$master getMTerms] {
  set name [plain [$mterm getName]]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name [list [$mterm getSigType] $boxes]
  } else {
    dict set pins $name [list [$mterm getIoType] $boxes]
  }
}

# names and directions against the netlist
set missing [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
verdict [expr {![llength $missing]}] "every one of [dict size $ports] netlist ports has a pin[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
verdict [expr {![llength $extra]}] "no pin without a netlist port[expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}]"
set turned {}
dict for {name pin} $pins {
  if {[dict exists $ports $name] && [dict get $ports $name] ne [lindex $pin 0]} {
    lappend turned $name
  }
}
verdict [expr {![llength $turned]}] "pin directions as in the netlist[expr {[llength $turned] ? ", differ at [lrange $turned 0 4]" : ""}]"

# side and layer of every pin, from the pin map of the interface
set sides {
  coef_*   north
  dq_*     north
  res_*    west
  desc_*   west
  rec_*    east
  cost_*   east
  s_axi_*  south
  clk      south
  rst_n    south
  axi_phase south
  scan_*   south
}
set side_layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}

proc side_of {box} {
  lassign $box layer left bottom right top
  set touching {}
  if {$left <= 0.0005} { lappend touching west }
  if {$right >= $::width - 0.0005} { lappend touching east }
  if {$bottom <= 0.0005} { lappend touching south }
  if {$top >= $::height - 0.0005} { lappend touching north }
  return $touching
}

set wrong_side {}
set wrong_layer {}
set unmapped {}
set positions [dict create]
dict for {name pin} $pins {
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend unmapped $name
    continue
  }
  set boxes [lindex $pin 1]
  if {[llength $boxes] != 1} {
    lappend wrong_side "$name ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  if {[side_of $box] ne $expected} {
    lappend wrong_side "$name ([side_of $box], not $expected)"
  }
  if {[lindex $box 0] ni [dict get $side_layers $expected]} {
    lappend wrong_layer "$name ([lindex $box 0] on the $expected edge)"
  }
  dict set positions $name [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}
verdict [expr {![llength $unmapped]}] "every pin is in the pin map[expr {[llength $unmapped] ? ", not $unmapped" : ""}]"
verdict [expr {![llength $wrong_side]}] "every pin on its edge[expr {[llength $wrong_side] ? ", not [lrange $wrong_side 0 4]" : ""}]"
verdict [expr {![llength $wrong_layer]}] "north and south pins on M5 and M7, east and west pins on M4 and M6[expr {[llength $wrong_layer] ? ", not [lrange $wrong_layer 0 4]" : ""}]"

# the quantizer's pin order on the north edge, west to east
proc bus {name width} {
  lmap index [lsearch -all [lrepeat $width x] x] { string cat $name {[} $index {]} }
}
set coefficient_order [concat coef_valid coef_ready coef_last [bus coef_tag 2] [bus coef_region 2] [bus coef_data 256]]
set dequantized_order [concat [bus dq_data 256] [bus dq_rate 16] [bus dq_tag 2] [bus dq_region 2] dq_last dq_ready dq_valid]
set middle [expr {$width / 2}]
foreach {label order low high} [list coefficient $coefficient_order 0 $middle dequantized $dequantized_order $middle $width] {
  set previous -1
  set breaks {}
  set outside {}
  foreach name $order {
    if {![dict exists $positions $name]} {
      lappend breaks "$name missing"
      continue
    }
    set x [dict get $positions $name]
    if {$x <= $previous} {
      lappend breaks [format "%s at %.3f um" $name $x]
    }
    if {$x < $low || $x > $high} {
      lappend outside $name
    }
    set previous $x
  }
  verdict [expr {![llength $breaks]}] "[llength $order] $label pins in the quantizer's order[expr {[llength $breaks] ? ", out of order: [lrange $breaks 0 4]" : ""}]"
  verdict [expr {![llength $outside]}] "$label pins in their half of the north edge[expr {[llength $outside] ? ", outside: [lrange $outside 0 4]" : ""}]"
}

# obstructions cover the outline on every signal layer, checked on a 1 um grid
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set open 0
  for {set x 0.5} {$x < $width} {set x [expr {$x + 1.0}]} {
    for {set y 0.5} {$y < $height} {set y [expr {$y + 1.0}]} {
      set covered 0
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  verdict [expr {$open == 0}] "$layer obstructed over the whole outline[expr {$open ? ", $open open points" : ""}]"
}

# supply pins on M8 and M9 alone, and no obstruction over them
foreach {net type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $net]} {
    verdict 0 "supply pin $net missing"
    continue
  }
  lassign [dict get $supply $net] sig_type boxes
  verdict [expr {$sig_type eq $type}] "$net is $sig_type"
  set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
  verdict [expr {$layers eq $supply_pin_layers}] "$net pins on [join $layers {, }]"
  set covered {}
  foreach box $boxes {
    lassign $box layer left bottom right top
    if {![dict exists $obstructions $layer]} {
      continue
    }
    foreach obstruction [dict get $obstructions $layer] {
      lassign $obstruction other_left other_bottom other_right other_top
      if {$other_left < $right && $other_right > $left && $other_bottom < $top && $other_top > $bottom} {
        lappend covered [format "%s %.3f %.3f" $layer $left $bottom]
        break
      }
    }
  }
  verdict [expr {![llength $covered]}] "no obstruction over the $net straps[expr {[llength $covered] ? ", covered: [lrange $covered 0 2]" : ""}]"
}

# every feed point of the sign-off IR analysis lands on an M9 strap of its net
set file [open $sources_file]
set text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> list]} {
    verdict 0 "no feed points for $net in $sources_file"
    continue
  }
  set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list]
  set boxes [expr {[dict exists $supply $net] ? [lindex [dict get $supply $net] 1] : {}}]
  set count 0
  set off {}
  foreach {-> layer x y} $points {
    incr count
    set landed 0
    foreach box $boxes {
      lassign $box box_layer left bottom right top
      if {$box_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      lappend off "$layer $x $y"
    }
  }
  verdict [expr {$count > 0 && ![llength $off]}] \
    "$count feed points of $net on its M9 pins[expr {[llength $off] ? ", [llength $off] off them, first [lindex $off 0]" : ""}]"
}

finish
