# ============================================================================
# grid.tcl
# Taps and power grid of swamphen_wbu
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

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
# Core grid: rails, M5 in the top's own rows, M6 to M9 over everything
# ----------------------------------------------------------------------------

# M7 straps sit in the gap between two crossbar bands, spread evenly across
# it in pairs, on the pitch of the bands that the floorplan laid down.
set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set bands {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend bands [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set bands      [lsort -real -index 0 $bands]
set band_pitch [expr {([lindex $bands end 0] - [lindex $bands 0 0]) / ([llength $bands] - 1)}]
set band_width [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}]
set gap        [expr {$band_pitch - $band_width}]
set m7_step    [expr {$gap / (2 * $m7_strap_pairs)}]
set m7_spacing [expr {$m7_step - $m7_strap_width}]

# Two M9 straps of each rail run under every bump pad of that rail, half the
# strap pitch either side of the pad centre, which holds for both rails only
# where the bump pitch is an odd multiple of the strap pitch. The bump lattice
# is centred on the die with VDD a quarter of the bump pitch west and south of
# the centre, the rule by which flow/top/bumps.py places the feed points.
set die        [[ord::get_db_block] getDieArea]
set core       [[ord::get_db_block] getCoreArea]
set vdd_bump_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2 - $bump_pitch / 4}]
set m9_offset  [expr {$vdd_bump_x + $m9_strap_pitch / 2 - [microns [$core xMin]]}]
set m9_offset  [expr {$m9_offset - $m9_strap_pitch * floor($m9_offset / $m9_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
for {set pair 0} {$pair < $m7_strap_pairs} {incr pair} {
  set m7_offset [expr {[lindex $bands 0 1] + (4 * $pair + 1) * $m7_step / 2 - $m7_strap_width / 2 - $core_margin}]
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [format %.3f $m7_spacing] \
    -pitch [format %.3f $band_pitch] -offset [format %.3f $m7_offset]
}
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset [format %.3f $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the via arrays between the upper straps at the spacing
# that the kit's rules want; the generated default packs them too tightly.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The slices bring their grid up on M5 pins, which the M6 straps cross.
define_pdn_grid -name slices -macro -cells $block_master -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid slices -layers {M5 M6}

# The SRAMs' M4 supply pins join the M5 straps above them.
define_pdn_grid -name memories -macro -cells [list $data_master $tag_master] -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage 2_grid
