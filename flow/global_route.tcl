# ============================================================================
# global_route.tcl
# Global route, with timing repaired on its wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 9_repair_timing {SS FF}
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_SL]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The clock trunks keep to the upper layers, which the tree was priced on.
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -verbose -congestion_report_file $reports/10_global_route.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 10_global_route.before {SS FF}

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------

# Only the nets that the repair touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
foreach round {1 2} {
  repair_hold $hold_margin
  repair_design
}
repair_hold $hold_margin
check_slvt "after repair on the global routes"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/10_global_route.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 10_global_route {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  >> $reports/10_global_route.timing.rpt

save_stage 10_global_route
