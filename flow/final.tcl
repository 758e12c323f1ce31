# ============================================================================
# final.tcl
# Final database, netlist, parasitics and timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 13_fill {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final

# Fillers have no timing view, so they are named by their masters.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $fill_cells {
      if {[string match $pattern [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $fillers $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef

# Parasitics go in for each corner ahead of the constraints, since the port
# budgets count from the register nearest the mean clock arrival, which is
# chosen as the constraints are read. They go in again behind them, because
# the port loads that the constraints set are timed wrongly until then.
proc read_final_timing {period} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::results/final.spef
  }
  read_constraints $period
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    read_spef -corner $corner $::results/final.spef
  }
}
read_final_timing $::env(FLOW_PERIOD)

# ----------------------------------------------------------------------------
# Reports: functional mode at the repair period and the base period
# ----------------------------------------------------------------------------

report_stage_timing final {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  >> $reports/final.timing.rpt
report_clock_skew -digits 1 >> $reports/final.timing.rpt
report_clock_latency -digits 1 >> $reports/final.timing.rpt
report_cell_usage >> $reports/final.timing.rpt

read_final_timing $::env(BASE_PERIOD)
report_stage_timing final.$::env(BASE_PERIOD) {SS FF}
