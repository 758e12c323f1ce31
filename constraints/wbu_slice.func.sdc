# ============================================================================
# wbu_slice.func.sdc
# Functional mode constraints of one channel slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock mclk
# ----------------------------------------------------------------------------

# The base flow repairs at the 1.10 GHz period and signs off at 1.05 GHz, so
# the period is a variable (PERIOD in ps, 952 when unset).
if {[info exists ::env(PERIOD)]} {
  set mclk_period $::env(PERIOD)
} else {
  set mclk_period 952
}

create_clock -name mclk -period $mclk_period [get_ports mclk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $mclk_period) / 10.0}] [get_clocks mclk]
set_clock_uncertainty -hold  8 [get_clocks mclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off. The flow may leave it free
# (SCAN_EN_FREE=1) so that shift paths also get hold repair.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# SRAM macros have a typical view only
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets against the mean mclk arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]

# L2 port: top budget of 45% plus 5% for the top's buffer and wire
set l2_in  [get_ports {l2_valid l2_data* l2_mask* l2_tag* l2_addr*}]
set l2_out [get_ports {l2_ready}]
set_input_delay  {*}$mclk_outside -max [expr {0.50 * $mclk_period}] $l2_in
set_input_delay  {*}$mclk_outside -min 0 $l2_in
set_output_delay {*}$mclk_outside -max [expr {0.50 * $mclk_period}] $l2_out
set_output_delay {*}$mclk_outside -min 0 $l2_out

# Channel ports: top budget of 40% plus 5%
set ch_in  [get_ports {ch_wr_ready ch_tr_ready ch_tret_valid ch_tret_data*}]
set ch_out [get_ports {ch_wr_valid ch_wr_data* ch_wr_mask* ch_wr_addr* ch_tr_valid ch_tr_addr* ch_tret_ready}]
set_input_delay  {*}$mclk_outside -max [expr {0.45 * $mclk_period}] $ch_in
set_input_delay  {*}$mclk_outside -min 0 $ch_in
set_output_delay {*}$mclk_outside -max [expr {0.45 * $mclk_period}] $ch_out
set_output_delay {*}$mclk_outside -min 0 $ch_out

# Mode link and configuration: registered at both ends. The top gets 60% for
# the wire of up to 450 um to the farthest slice, and the slice keeps 40%
# between its pins and the registers beside them.
set link_in  [get_ports {md_credit cfg_enable cfg_tag_base* cfg_flush}]
set link_out [get_ports {md_valid md_data* md_flushed}]
set_input_delay  {*}$mclk_outside -max [expr {0.60 * $mclk_period}] $link_in
set_input_delay  {*}$mclk_outside -min 0 $link_in
set_output_delay {*}$mclk_outside -max [expr {0.60 * $mclk_period}] $link_out
set_output_delay {*}$mclk_outside -min 0 $link_out

# Reset from the top's synchronizer. The slice synchronizes it again on
# its ungated clock, so the port reaches only that synchronizer's
# asynchronous clear and is bounded like any asynchronous input, by one
# period with no hold check.
set reset_in [get_ports mrst_n]
set_max_delay -ignore_clock_latency -from $reset_in $mclk_period
set_false_path -hold -from $reset_in

# Scan ports. scan_en is static in both modes and reaches every scan
# flip-flop and clock gate, so it has no input delay: where the flow leaves
# it free, its buffer tree gets the whole period.
set_input_delay  {*}$mclk_outside -max 0 [get_ports scan_en]
set_input_delay  {*}$mclk_outside -min 0 [get_ports scan_en]
set scan_in  [get_ports {scan_in*}]
set scan_out [get_ports {scan_out*}]
set_input_delay  {*}$mclk_outside -max [expr {0.50 * $mclk_period}] $scan_in
set_input_delay  {*}$mclk_outside -min 0 $scan_in
set_output_delay {*}$mclk_outside -max [expr {0.50 * $mclk_period}] $scan_out
set_output_delay {*}$mclk_outside -min 0 $scan_out
