# ============================================================================
# detail_route.tcl
# Detailed route on the global guides
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 10_global_route
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_guides $results/10_global_route.guide

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -output_drc           $reports/11_detail_route.drc.rpt \
  -verbose              1

check_wiring

save_stage 11_detail_route
