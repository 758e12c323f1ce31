# ============================================================================
# netlist.tcl
# Verilog netlist of a placed level, for simulation
# ============================================================================

set platform $::env(PLATFORM_DIR)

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

read_def $::env(PLACED_DEF)
write_verilog $::env(NETLIST_OUT)
