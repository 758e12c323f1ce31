# ============================================================================
# clock_tree.tcl
# Clock insertion and skew of one level, or flat
# ============================================================================

set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

# ----------------------------------------------------------------------------
# Routed database and parasitics of the level
# ----------------------------------------------------------------------------

if {$level eq "flat"} {
  set ::env(FLAT_MODE) func
  set ::env(FLAT_CORNER) $corner
  set label "CLOCK flat $corner"
  source [file join [file dirname [info script]] .. flat_timing flat_load.tcl]
} else {
  set label "CLOCK $level $corner"
  source [file join [file dirname [info script]] .. timing_common.tcl]
  require_files $label {LEVEL_DB LEVEL_SPEF LEVEL_SDC}
  read_corner_libraries $::env(PLATFORM_DIR) $corner
  if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
    require_files $label BLOCK_LIB
    read_liberty $::env(BLOCK_LIB)
  }
  read_db $::env(LEVEL_DB)
  read_spef $::env(LEVEL_SPEF)
  require_annotation $label

  set ::clock_tree_built 1
  set ::env(PERIOD) $::env(CLOCK_PERIOD)
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Each clock of the level
# ----------------------------------------------------------------------------

set blocks {}
if {$level eq "swamphen_wbu"} {
  set blocks wbu_slice
}
set expected [split $::env(CLOCK_NAMES) ,]
foreach clock $expected {
  if {[get_clocks -quiet $clock] eq ""} {
    cannot $label "clock $clock is not defined"
  }
  puts "$label [clock_sink_summary $label $clock $blocks]"
}
puts "$label measured"
