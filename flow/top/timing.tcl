# ============================================================================
# timing.tcl
# Slow-corner timing of the placed top on trial global routes
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/common.tcl

load_stage 7_detail_place
read_constraints $::env(REPORT_PERIOD)

# The links cross the slices on M6 and M7, the only layers open over them,
# which the placement estimate prices as the platform's average signal
# wire. The trial routes give each net its own layers.
set_routing_layers -signal $min_signal_layer-$max_routing_layer
global_route -allow_congestion -congestion_report_file $reports/placed.congestion.rpt
estimate_parasitics -global_routing

# Every endpoint first, then register to register alone, which leaves out
# the port budgets and the scan ports.
set file $reports/placed.$::env(REPORT_PERIOD).timing.rpt
report_worst_slack -max -digits 1 > $file
report_tns -max -digits 1 >> $file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $file

set registers [all_registers]
set internal $reports/placed.$::env(REPORT_PERIOD).internal.rpt
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1 > $internal
report_checks -path_delay max -from $registers -to $registers -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1 >> $internal
