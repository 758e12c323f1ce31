# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 4_scan_swap
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage_timing 5_global_place

save_stage 5_global_place
