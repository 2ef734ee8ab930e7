source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# deliberate test bug: one transpose buffer turned by 90 degrees, so its
# M4 supply rails run beside the M5 macro grid, and one coefficient pin moved south
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $transpose_master} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
set pin [lindex [[[ord::get_db_block] findBTerm "coef_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {[[[ord::get_db_block] getDieArea] xMax] * 3 / 4}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x 0 [expr {$x + [$box xMax] - [$box xMin]}] $height
odb::dbBox_destroy $box

write_def $::env(FAULT_DEF)
