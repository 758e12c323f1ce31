# ============================================================================
# views.tcl
# Abstract and timing view of the top at one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/common.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
load_stage $::env(VIEW_STAGE) $corner

# The view is written from a copy of the constraints without the driving
# cell of the inputs, which would otherwise count into every arc from the
# clock port. Scan shift is left free, so that the scan ports keep their
# arcs for the chip's shift mode.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set copy $results/views.$::env(VIEW_STAGE).$corner.sdc
set file [open $copy w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $file $line
  }
}
close $file
set ::env(SDC_FILE) $copy
set ::env(SCAN_EN_FREE) 1

if {$::env(VIEW_STAGE) in {final eco}} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $results/$::env(VIEW_STAGE).spef
} else {
  read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract keeps the layout's own shapes as obstructions rather than
# whole blocked layers, so that the crossbar bands stay open on M7 for the
# chip's router.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef $::env(VIEW_LEF)
}
