set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_32x46 fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(PICTURE_DEF)

# Macros over a map of the cells' density in 3 um squares. Single cells,
# wires and the grid would only be noise at this size.
proc draw {} {
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_heatmap Placement Alpha 120
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw false
exit
