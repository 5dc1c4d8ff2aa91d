# The ECO's nets over the cells around them, one picture a copy, from a DEF
# that holds only those nets' wires. M8 and M9 are left out, where the
# supply pins would cover them.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Area of each copy's edited nets' pins, with 5 um around them
set block [ord::get_db_block]
set areas {}
foreach iterm [concat {*}[lmap net [$block getNets] {
    expr {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL" ? [$net getITerms] : {}}}]] {
  set box [$iterm getBBox]
  set copy [expr {[$box xMin] < [[$block getCoreArea] xMax] / 2 ? "main" : "checker"}]
  if {![dict exists $areas $copy]} {
    dict set areas $copy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $areas $copy] x0 y0 x1 y1
  dict set areas $copy [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set units [$block getDbUnitsPerMicron]
dict for {copy box} $areas {
  lassign $box x0 y0 x1 y1
  set area [list [expr {$x0 / double($units) - 5}] [expr {$y0 / double($units) - 5}] \
    [expr {$x1 / double($units) + 5}] [expr {$y1 / double($units) + 5}]]
  puts "$copy: [format {%.1f %.1f %.1f %.1f} {*}$area] um"
  gui::show "
    gui::set_display_controls \"*\" visible false
    gui::set_display_controls \"Layers/*\" visible true
    gui::set_display_controls \"Layers/M8\" visible false
    gui::set_display_controls \"Layers/M9\" visible false
    gui::set_display_controls \"Instances/*\" visible true
    gui::set_display_controls \"Instances/Physical/*\" visible false
    gui::set_display_controls \"Shape Types/*\" visible true
    gui::set_display_controls \"Nets/Signal\" visible true
    gui::set_display_controls \"Misc/Scale bar\" visible true
    save_image -area {$area} -resolution 0.03 [string map {.png _$copy.png} $::env(PICTURE_PNG)]
  " false
}
