# ============================================================================
# detail_route.tcl
# Detailed route on the global routes
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 10_global_route
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# M1 stays within the cells: router wires and patches on it widened
# the cells' M1 over their V0 cuts (V0.M1.AUX.3).
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -output_drc           $reports/11_detail_route.drc.rpt \
  -verbose              1

set file [open $reports/11_detail_route.drc.rpt]
puts "detail route: [regexp -all {violation type} [read $file]] violations left"
close $file

# The router's own wiring check, where the tool settings give one
if {[info exists ::env(ROUTE_CHECK)] && $::env(ROUTE_CHECK) ne ""} {
  source $::env(ROUTE_CHECK)
}

save_stage 11_detail_route
