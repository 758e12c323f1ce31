# ============================================================================
# scan_stitch.tcl
# Scan chains by location, per clock domain
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage 5_global_place

# ASAP7 scan flip-flops have only QN, so each stage hands on the inverse of
# its state and a chain inverts at every stage. Chains snake across bands
# of eight rows.
stitch_scan_chains $scan_chains $scan_first_port 2.160 $results/scan_chains.txt

save_stage 6_scan_stitch
