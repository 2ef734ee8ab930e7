source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/place/placed.def

# the viewer renders only while it is open, so the picture is taken inside it,
# and cells show as a density map in 2 um bins because single cells vanish at this size
set picture [file normalize $::env(PICTURE)]
gui::show [list apply {{picture} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 720 $picture
}} $picture] false
