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

# the coarsest grid of the core's proportions with enough free points, and
# from its free points an even selection of the planned count
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set points {}
for {set columns 4} {$columns <= 64} {incr columns} {
  set rows [expr {max(1, round($columns * double($core_height) / $core_width))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $rows)}]
      if {[free_point $x $y $group_width]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $spare_groups} {
    break
  }
}
if {[llength $points] < $spare_groups} {
  fail "only [llength $points] free points for $spare_groups spare groups"
}
set chosen {}
for {set group 0} {$group < $spare_groups} {incr group} {
  lappend chosen [lindex $points [expr {int($group * double([llength $points]) / $spare_groups)}]]
}

# each group on two rows around its point, every input tied low, every output
# open; the flop is clocked from the clock root, so that a change which takes
# it needs no clock wiring
set clock_net [[$block findBTerm clk] getNet]
set row_pitch [expr {round($row_height * $units)}]
set report [open [stage_file reports spare_cells.rpt] w]
set group 0
foreach point $chosen {
  lassign $point x y
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
  set prefix [format "%sg%02d_" $spare_prefix $group]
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
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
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
  puts $report [format "%s %9.3f %9.3f %d" [string trimright $prefix _] [microns $x] [microns $y] [llength $cells]]
  incr group
}
close $report
global_connect
puts "spares: $group groups of [expr {[llength $spare_mix] / 2 + 1}] kinds, [format %.2f $group_width] um of cells each"

write_db [stage_file place stitched.odb]
