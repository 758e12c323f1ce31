# ============================================================================
# pictures_routed.tcl
# Picture of a routed level from its final DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set pictures [file normalize $::env(RESULTS_DIR)/pictures]
file mkdir $pictures

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Fill and supply straps hide the signal wiring, so both are left out.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 2400 $pictures/routed.png
