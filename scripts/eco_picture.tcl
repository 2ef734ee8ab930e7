source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the south band of the change: the cells, the new nets highlighted on M1 to
# M4, and the spare cells that the change used
set picture [file normalize $::env(PICTURE)]
set used [split [string trim [read [open $::env(PICTURE_SPARES)]]] "\n"]
gui::show [list apply {{picture used} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M2 M3 M4 V1 V2 V3} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Net -name eco_* -highlight 0
  foreach name $used {
    select -type Inst -name $name -highlight 1
  }
  save_image -area {88 0 154 20} -width 480 $picture
}} $picture $used] false
