source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SOURCE_DEF)

# the chip grid lands on every M9 strap of the block, once every
# source_pitch along it, starting half a pitch from the strap's south end
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch $::env(SOURCE_PITCH)
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set bottom [expr {double([$box yMin]) / $units}]
      set top [expr {double([$box yMax]) / $units}]
      for {set y [expr {$bottom + $pitch / 2.0}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} {
    puts "power_sources: no M9 strap on $name"
    exit 1
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
