# ============================================================================
# views.tcl
# Abstract and timing view of the slice at one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
load_stage $::env(VIEW_STAGE) $corner

# The view is written from a copy of the constraints without the driving
# cell of the inputs, which would otherwise count into every arc from the
# clock port. Scan shift is left free, so that the scan ports keep their
# arcs for the top's shift mode.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set copy $results/views.$corner.sdc
set file [open $copy w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $file $line
  }
}
close $file
set ::env(SDC_FILE) $copy
set ::env(SCAN_EN_FREE) 1

if {$::env(VIEW_STAGE) eq "final"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
} else {
  read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  # The slice owns M1 to M5 over its core, so the abstract blocks every
  # layer that it uses and keeps only the pins open.
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The blockages stop at the core edge, as the slice's cells and rails do.
  # Blocked out to the die edge, the pins sat in closed gcells, and the
  # top's trial route overflowed along every slice edge.
  set die [[ord::get_db_block] getDieArea]
  set whole [format "RECT  0 0 %g %g ;" [microns [$die xMax]] [microns [$die yMax]]]
  set inset [format "RECT  %g %g %g %g ;" $core_margin $core_margin \
    [expr {[microns [$die xMax]] - $core_margin}] [expr {[microns [$die yMax]] - $core_margin}]]
  set file [open $::env(VIEW_LEF)]
  set text [read $file]
  close $file
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [string map [list $whole $inset] $text]
  close $file
}
