# ============================================================================
# pictures.tcl
# Pictures of a placed level from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
source $::env(LEVEL_SETTINGS)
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

# The offscreen view has no size of its own, so every picture names its area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width 2400

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

gui::set_display_controls "Nets/*" visible false
save_image -area $area -width $width $pictures/placed.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

if {$::env(DESIGN_NAME) eq "wbu_slice"} {
  set_routing_layers -signal $min_signal_layer-$max_routing_layer
  global_route -allow_congestion -congestion_report_file $pictures/congestion.rpt
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  gui::dump_heatmap Routing $pictures/congestion.csv
  save_image -area $area -width $width $pictures/congestion.png
}
