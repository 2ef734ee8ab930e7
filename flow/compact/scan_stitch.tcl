source flow/scan_stitch.tcl

# spare cells for metal-only changes, added once the chains are stitched so
# that they stand outside them. Each group sits at a point of a grid over the
# core, clear of the macros, and the legalizer of the next stage puts it on
# the rows.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set group_width 0.0
foreach {master_name count} $spare_mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no spare cell master $master_name"
  }
  set group_width [expr {$group_width + $count * [microns [$master getWidth]]}]
}
set tie_master [[ord::get_db] findMaster $spare_tie]
set group_width [expr {$group_width + [microns [$tie_master getWidth]]}]

# a grid point is free when the group's two rows keep the halo from every macro
set keep [expr {round(($macro_halo + 1.0) * $units)}]
proc free_point {x y width} {
  set half [expr {round($width * $::units / 4)}]
  set rows [expr {round(2 * $::row_height * $::units)}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x + $half > [$box xMin] - $::keep && $x - $half < [$box xMax] + $::keep
        && $y + $rows > [$box yMin] - $::keep && $y - $rows < [$box yMax] + $::keep} {
      return 0
    }
  }
  return 1
}

# candidate points on a 2 um grid in the rows, and from them the groups' points
# chosen one at a time, each the candidate farthest from those already chosen,
# which keeps the largest distance from any row to its nearest group small
set step [expr {round(2.0 * $units)}]
set candidates {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[free_point $x $y $group_width]} {
      lappend candidates [list $x $y]
    }
  }
}
if {[llength $candidates] < $spare_groups} {
  fail "only [llength $candidates] free points for $spare_groups spare groups"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set distances [lmap point $candidates { expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)} }]
set next [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
set chosen {}
while {[llength $chosen] < $spare_groups} {
  lassign [lindex $candidates $next] chosen_x chosen_y
  lappend chosen [list $chosen_x $chosen_y]
  if {[llength $chosen] == 1} {
    set distances [lmap point $candidates { expr {hypot([lindex $point 0] - $chosen_x, [lindex $point 1] - $chosen_y)} }]
  } else {
    set distances [lmap point $candidates distance $distances {
      expr {min($distance, hypot([lindex $point 0] - $chosen_x, [lindex $point 1] - $chosen_y))}
    }]
  }
  set next [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
}
set chosen [lsort -integer -index 1 [lsort -integer -index 0 $chosen]]

# the clock of a spare flop is that of the nearest register up to the gate of
# its unit (or the axi_clk gate), else the root, so that a change which takes
# the flop parts from its neighbours' clock where they part, and the flop
# stops with its unit when the engine is parked
set root_net [[$block findBTerm clk] getNet]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc unit_clock {net} {
  while {$net ne $::root_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "clock net [$net getName] has no driver"
    }
    set gate [[$driver getInst] getName]
    foreach pattern $::unit_clock_gates {
      if {[string match $pattern $gate]} {
        return $net
      }
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "clock driver $gate has no clock input"
    }
    set net [$input getNet]
  }
  return $net
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list [[$inst findITerm CLK] getNet] {*}[$inst getLocation]]
  }
}
proc nearest_clock {x y registers} {
  set nearest inf
  set clock NULL
  foreach register $registers {
    lassign $register net register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set clock $net
    }
  }
  list [unit_clock $clock] $nearest
}

# the AXI4-Lite registers are few, so the group nearest them takes axi_clk
# even where another unit's register is nearer, so that a change of the
# register map has a flop in its domain
set axi_net [[[$block findInst [lindex $unit_clock_gates end]] findITerm GCLK] getNet]
set axi_registers [lmap register $registers { expr {[unit_clock [lindex $register 0]] eq $axi_net ? $register : [continue]} }]
set axi_group -1
set axi_nearest inf
set group 0
foreach point $chosen {
  lassign [nearest_clock {*}$point $axi_registers] net distance
  if {$distance < $axi_nearest} {
    set axi_nearest $distance
    set axi_group $group
  }
  incr group
}

# each group on two rows around its point, every input tied low, every output
# open
set row_pitch [expr {round($row_height * $units)}]
set report [open [stage_file reports spare_cells.rpt] w]
set group 0
foreach point $chosen {
  lassign $point x y
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
  set prefix [format "%sg%02d_" $spare_prefix $group]
  set clock_net [lindex [nearest_clock $x $y [expr {$group == $axi_group ? $axi_registers : $registers}]] 0]
  set tie [odb::dbInst_create $block $tie_master ${prefix}tie]
  set tie_net [odb::dbNet_create $block ${prefix}tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}${kind}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # half the cells on the row of the point, half on the row above
  set half [expr {([llength $cells] + 1) / 2}]
  set left [expr {$x - round($group_width * $units / 4)}]
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] row {0 1} {
    set cursor $left
    foreach inst $part {
      $inst setLocation $cursor [expr {$y + $row * $row_pitch}]
      $inst setPlacementStatus PLACED
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
  }
  puts $report [format "%s %9.3f %9.3f %d %s" [string trimright $prefix _] [microns $x] [microns $y] [llength $cells] [$clock_net getName]]
  incr group
}
close $report
global_connect
puts "spares: $group groups of [expr {[llength $spare_mix] / 2 + 1}] kinds, [format %.2f $group_width] um of cells each"

write_db [stage_file place stitched.odb]
