# ============================================================================
# pins.tcl
# Pins of wbu_slice from the pin plan
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 2_grid

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# L2 on the north edge and the channel on the south edge, each bus spread
# by byte lane, and the links to the top on the west edge in the north band.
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

save_stage 3_pins
