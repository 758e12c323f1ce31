# ============================================================================
# flat_load.tcl
# Top and slice netlists, parasitics and constraints, flat
# ============================================================================

set platform $::env(PLATFORM_DIR)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
if {![info exists label]} {
  set label "FLAT $mode $corner"
}
source [file join [file dirname [info script]] .. timing_common.tcl]

require_files $label {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF FLAT_SDC}
read_corner_libraries $platform $corner

# ----------------------------------------------------------------------------
# Netlists: the slice as its own netlist, never its timing view
# ----------------------------------------------------------------------------

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design swamphen_wbu

set slices {}
set netlist [open $::env(TOP_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wbu_slice\s+(\S+)\s*\(} $line -> instance]} {
    lappend slices $instance
  }
}
close $netlist
if {[llength $slices] != 4} {
  cannot $label "the top netlist instantiates [llength $slices] slices, not 4"
}

# ----------------------------------------------------------------------------
# Parasitics: the top's own nets, then each slice copy
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach instance $slices {
  read_spef -path $instance $::env(SLICE_SPEF)
}
require_annotation $label

# ----------------------------------------------------------------------------
# Constraints of the top, clocks through the built trees
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(PERIOD) $::env(FLAT_PERIOD)
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
