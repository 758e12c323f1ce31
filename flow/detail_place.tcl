# ============================================================================
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 6_scan_stitch

# scan_en is left free here, or the repair would leave it unbuffered under
# its case analysis.
set ::env(SCAN_EN_FREE) 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The legalizer takes soft and partial blockages for hard ones. Those that
# only steered global placement go now; the hold strips, which belong to a
# macro, stay free until hold repair.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {([$blockage isSoft] || [$blockage getMaxDensity] > 0) && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the repair period, scan_en free
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 7_detail_place

save_stage 7_detail_place
