# ============================================================================
# settings.tcl
# Floorplan, grid, scan and placement settings of wbu_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Outline (um)
# ----------------------------------------------------------------------------

# The width was set on the top's 0.432 um step for the 52% utilization
# target, and the locked die-area goal holds it. The tree, repair and the
# hold cells add about five points to placement, so the slice places near
# 50% and routes near 55%.
# The logic column between the 33.25 um macro columns is then 61.2 um, over
# the 57 um that routing needs.
set die_width           128.736
set core_margin         0.540
set north_band          31.320
set south_band          20.520

# The height follows from the west column of three 64x256 macros and the
# two bands, so that the column is flush with both band edges.
set macro_height        46.800
set die_height          [expr {2 * $core_margin + $south_band + 3 * $macro_height + $north_band}]

# ----------------------------------------------------------------------------
# Macros: role, master, instance path pattern
# ----------------------------------------------------------------------------

# West column (MY, pins east) from north to south, east column (R0, pins
# west) from north to south.
set west_column {
  queue_bank0_low   fakeram7_64x256     {queue.*bank.0.*low}
  queue_bank1_low   fakeram7_64x256     {queue.*bank.1.*low}
  tag_lines         fakeram7_64x256     {tag}
}
set east_column {
  queue_mask        fakeregfile_128x64  {.}
  queue_bank0_high  fakeram7_64x256     {queue.*bank.0.*high}
  queue_bank1_high  fakeram7_64x256     {queue.*bank.1.*high}
}

set macro_halo          {1.080 0.540}
set macro_stack_gap     0.096
set hold_strip_width    4.320
set min_logic_column    57.0

# Density cap (percent) on each side of a column's pin edge at its foot,
# from the core edge to a little above the lowest macro. At 45% the cells
# placed again after hold repair filled the west foot to 38%, and detailed
# routing left violations there, so the cap holds it near the 26% of the
# slice that routed clean.
set foot_relief_width   10.0
set foot_relief_height  5.0
set foot_relief_density 30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set north_pins          {l2_}
set south_pins          {ch_wr_ ch_tr_ ch_tret_}
set west_pins           {cfg_ scan_ mclk mrst_n md_}
set edge_layers         {M5 M3}
set side_layers         {M4}
set pin_length          0.200
set pin_corner_keepout  1.080

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.540
set m3_strap_width      0.090
set m3_strap_pitch      10.800
set m5_strap_width      0.120
set m5_strap_spacing    0.072
set m5_strap_pitch      10.800
set m5_edge_inset       4.488
set tap_distance        25
set tap_cell            TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer   M1
set max_routing_layer   M5
set min_signal_layer    M2
set min_clock_layer     M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Synchronizer stages have sync in their path; async alone does not count.
set scan_chains         {mclk 16}
set scan_first_port     0
set scan_exclude        {(^|[^a])sync}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* *_SL}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set sram_clock_buffer   BUFx8_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold keeps 10 ps in hand at both corners for the few picoseconds that the
# block loses in flat timing. SLVT stays near a tenth of the cells, so that
# the ECO keeps the room up to the specification's 32%.
set setup_margin        0
set hold_margin         10
set slvt_share          0.10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold voltage has its own fillers, which the implant rules need
# beside cells of that voltage.
set fill_cells          {FILLER*_ASAP7_75t_*}
