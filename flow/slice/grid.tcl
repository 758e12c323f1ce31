# ============================================================================
# grid.tcl
# Taps and power grid of wbu_slice
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut round every macro by its halo. The taps also close each row
# piece, which keeps every cell within the tap distance of a tap.
lassign $macro_halo halo_x halo_y
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M5 strap offset
# ----------------------------------------------------------------------------

# Hold buffers and the SRAMs' clock leaves crowd against both pin edges of
# the logic column. At a plain offset they hung on 8 um of thin rail from
# the nearest M5 strap, and drew the largest drop of the slice there, so the
# pairs of straps (ground first) are set from the column's west edge such
# that one pair stands near each pin edge, and one crosses the narrow mask
# SRAM. The column is five pitches and 4.9 um wide: with the first pair
# 0.6 um inside the west edge, the last stood 4.4 um inside the east edge,
# and the mask SRAM's clock leaf there read 0.661% of drop on VDD. The
# inset (m5_edge_inset) moves the pairs east, so that the last stands about
# 0.5 um inside the east edge and the first 4.488 um inside the west.
set west_edge $core_margin
set east_edge [expr {$die_width - $core_margin}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
    } else {
      set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
    }
  }
}
set pair_half [expr {($m5_strap_width + $m5_strap_spacing) / 2}]
set first_pair [expr {$west_edge + $halo_x + $m5_edge_inset}]
set m5_strap_offset [expr {fmod($first_pair - $core_margin - $pair_half, $m5_strap_pitch)}]
set last_pair [expr {$first_pair + floor(($east_edge - $halo_x - $first_pair) / $m5_strap_pitch) * $m5_strap_pitch}]
puts [format "grid: M5 offset %.3f um, pairs %.3f um inside the west cell edge and %.3f um inside the east" \
  $m5_strap_offset [expr {$first_pair - $west_edge - $halo_x}] [expr {$east_edge - $halo_x - $last_pair}]]

# ----------------------------------------------------------------------------
# Core grid: M1 and M2 rails, M3 and M5 straps, pins on M5
# ----------------------------------------------------------------------------

# M3 and M5 both run north to south and never cross, so each set of straps
# is joined to the rails on its own: M3 by single vias, M5 by via stacks.
# The M3 straps stand midway between the M5 pairs, clear of the stacks,
# which drop every M5 strap whose vias would land on an M3 strap.
set m3_strap_offset [expr {fmod($m5_strap_offset - $m3_strap_pitch / 4 + $m3_strap_pitch, $m3_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch \
  -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset

# The mask SRAM is narrower than the strap pitch, and the sign-off's drop
# analysis feeds it at its centre, 1.7 um of thin M4 from the nearest strap.
# One more pair runs over that centre, so the current spreads over every M4
# rail of the macro.
set mask_sram [[ord::get_db_block] findInst u_write_queue.u_mask.u_macro]
set mask_west [microns [[$mask_sram getBBox] xMin]]
set mask_centre [expr {$mask_west + [microns [[$mask_sram getMaster] getWidth]] / 2}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -number_of_straps 1 \
  -offset [expr {$mask_centre - $core_margin - $m5_strap_width - $m5_strap_spacing / 2}]

# Its clock leaf buffer stands against the halo, 3 um of M1 and M2 rail from
# the last M5 pair. An M3 strap there ties the rails together, so the
# current is shared by many rails. A pair of M5 straps would need via stacks
# beside the SRAM's pins, where the router has no room.
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch -number_of_straps 1 \
  -offset [expr {$mask_west - $halo_x - 2 * $m3_strap_width - $core_margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grid: M5 straps over the macros join their M4 supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 2_grid
