# ============================================================================
# congestion.tcl
# Trial global route of the placed design
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 7_detail_place
read_constraints
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# Overflow is reported, not refused, so that a crowded placement still
# shows where it is crowded.
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
