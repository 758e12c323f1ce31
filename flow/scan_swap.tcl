# ============================================================================
# scan_swap.tcl
# Functional flip-flops to scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage 3_pins

# Synchronizer stages keep their plain flip-flops, so no chain passes
# through a crossing.
swap_scan_flops $scan_exclude INVx2_ASAP7_75t_R

save_stage 4_scan_swap
