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
# Core grid: M1 and M2 rails, M3 and M5 straps, pins on M5
# ----------------------------------------------------------------------------

# M3 and M5 both run north to south and never cross, so each set of straps
# is joined to the rails on its own: M3 by single vias, M5 by via stacks.

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch \
  -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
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
