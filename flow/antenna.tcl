# ============================================================================
# antenna.tcl
# Antenna check and repair of the routed design
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 11_detail_route
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The kit states no antenna rules in its technology LEF, so the check is
# expected to find nothing. Should it find a net, metal bridges mend it
# (the kit has no diode cell) and the router redoes the wires it touched.
set violations [check_antennas -report_file $reports/12_antenna.rpt]
puts "antenna: $violations nets over the rules"
if {$violations > 0} {
  repair_antennas -jumper_only
  detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_routing_layer \
    -output_drc           $reports/12_antenna.drc.rpt \
    -verbose              1
  set violations [check_antennas -report_file $reports/12_antenna.rpt]
  puts "antenna: $violations nets over the rules after repair"
  if {$violations > 0} {
    error "$violations nets still break the antenna rules"
  }
}

save_stage 12_antenna
