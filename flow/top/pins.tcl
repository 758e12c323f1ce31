# ============================================================================
# pins.tcl
# Pins of swamphen_wbu from the pin plan
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 2_grid

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Die pins of the slices' buses lie straight over the slice pins, so each
# port buffer sits in the strip between the two.
source $results/pin_plan.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] pins have no place: [lrange $unplaced 0 7]"
}

# ----------------------------------------------------------------------------
# Repeaters of the links across the slices
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/links.tcl

save_stage 3_pins
