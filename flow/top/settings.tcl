# ============================================================================
# settings.tcl
# Floorplan, grid, scan and placement settings of swamphen_wbu
# ============================================================================

# ----------------------------------------------------------------------------
# Outline (um)
# ----------------------------------------------------------------------------

set core_margin         1.080
set block_master        wbu_slice
set block_count         4

# Slice origins stay on a 0.432 um step in x and 2.16 um in y, where the
# slice's M3, M4 and M5 tracks and rows meet the top's own.
set block_step_x        0.432
set block_step_y        2.160
set strip_height        5.400
set block_channel       10.368
set east_strip          5.400

# Top region from west to east: fabric link, data macros (MY, pins east),
# logic channel, tag macros (R0, pins west), channel to slice 0.
set fabric_zone         10.800
set logic_channel       30.240
set block_gap           4.320

# ----------------------------------------------------------------------------
# Macros: one column for each master, bank 0 to the north
# ----------------------------------------------------------------------------

set data_master         fakeram_256x64
set tag_master          fakeram7_256x32
set macro_halo          {1.080 0.540}
set macro_stack_gap     0.096
set hold_strip_width    2.160

# ----------------------------------------------------------------------------
# Mode links: repeaters in the channels, a few to a row near the slice pins
# ----------------------------------------------------------------------------

set link_pins           {md_ cfg_ mrst_n}
set link_buffer         BUFx8_ASAP7_75t_L
set input_buffer        BUFx4_ASAP7_75t_R
set link_row_places     4

# ----------------------------------------------------------------------------
# Crossbar tracks on M7
# ----------------------------------------------------------------------------

set reserved_layer      M7
set reserved_pitch      24.000

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_pins           {fab_ fclk frst_n}
set east_pins           {scan_}
set north_middle_pins   {mclk mrst_n}
set middle_layer        M5
set side_layers         {M4 M6}
set pin_length          0.200
set pin_corner_keepout  2.160

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The straps from M5 up are sized for the west region, where the eight SRAMs
# and the bank logic draw about 4 W/mm2.
set rail_width          0.018
set rail_pitch          0.540
set m5_strap_width      0.312
set m5_strap_spacing    0.096
set m5_strap_pitch      5.400
set m5_strap_offset     2.700
set m6_strap_width      0.544
set m6_strap_spacing    0.096
set m6_strap_pitch      5.400
set m6_strap_offset     1.350
set m7_strap_width      0.544
set m7_strap_pairs      2
set m8_strap_width      1.800
set m8_strap_pitch      10.000
set m9_strap_width      1.800
set m9_strap_pitch      8.000
set m6_m7_cut_pitch     {0.078 0.078}
set m8_m9_cut_pitch     0.114
set tap_distance        25
set tap_cell            TAPCELL_ASAP7_75t_R

# Bump lattice of each rail and the feed points along its M9 straps
# (flow/top/bumps.py)
set bump_pitch          40.0
set bump_pad            20.0
set bump_layer          M9
set bump_point_step     4.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer   M1
set max_routing_layer   M7
set min_signal_layer    M2
set min_clock_layer     M4

# ----------------------------------------------------------------------------
# Scan: the top's own chains behind the slices' 64
# ----------------------------------------------------------------------------

# Synchronizer stages have sync in their path; async alone does not count.
set scan_chains         {mclk 7 fclk 1}
set scan_first_port     64
set scan_exclude        {(^|[^a])sync}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.55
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

# Hold keeps 10 ps in hand at both corners, as in the slice. SLVT stays near
# a tenth of the cells, for the ECO's room up to the specification's 32%.
set setup_margin        0
set hold_margin         10
set slvt_share          0.10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells          {FILLER*_ASAP7_75t_*}
