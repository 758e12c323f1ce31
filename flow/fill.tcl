# ============================================================================
# fill.tcl
# Filler cells in every row gap
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 12_antenna

# Plain fillers only: decap cells added after routing can break spacing to
# the wires above them.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 13_fill
