# Picture of the placed layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
# The viewer leaves out cells narrower than about a pixel, so the picture is
# drawn at four times its final width and averaged down afterwards.
save_image -area $area -width 3200 $::env(PICTURE)
