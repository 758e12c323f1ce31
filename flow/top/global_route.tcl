# ============================================================================
# global_route.tcl
# Global route of the top, with timing repaired on its wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/common.tcl

load_stage 9_repair_timing {SS FF}
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# SLVT is left to the repair behind the tree: on the routes, the repair
# sizes every cell together and took the top past its share.
set_dont_use $dont_use_cells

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

# Only the nets that the repair touches are routed again. The electrical
# limits were repaired on the placement: on the routes, the repair also
# buffered about 4,700 nets into the slices for sharper edges than their
# limits ask, which cost the 5% that the input ports keep for the top.
# The repair's rebuffering of paths is left out here. With it, the repair
# once put about 4,000 slew buffers on the mode links over slice 0 to gain
# 26 ps at a few bank endpoints, crowding the north strip there to 175% of
# its tracks and leaving 7,353 router violations. Without it the repair
# sizes cells and adds about 800 buffers, and the ECO stage takes the rest.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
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
