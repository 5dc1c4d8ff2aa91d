# Clock tree of the routed layout as a picture, from the DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Clock wires over the macros and cells, signal wires and the grid hidden
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.4 $::env(PICTURE_PNG)
} false
