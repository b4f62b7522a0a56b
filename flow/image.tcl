# DESIGN
# The viewer reads DEF, not the layout tool's database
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
read_def $::env(IMAGE_DEF)

# Cells, macros and pins; the grid and the routes would hide the cells
proc draw_layout {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible true
  save_image -resolution 0.14 $::env(IMAGE_PNG)
}

gui::show draw_layout false
exit
