# ============================================================================
# swamphen_wbu.func.sdc
# Functional mode constraints of the writeback unit top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The base flow repairs at the 1.10 GHz period and signs off at 1.05 GHz, so
# the mclk period is a variable (PERIOD in ps, 952 when unset).
if {[info exists ::env(PERIOD)]} {
  set mclk_period $::env(PERIOD)
} else {
  set mclk_period 952
}
set fclk_period 1000

create_clock -name mclk -period $mclk_period [get_ports mclk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $mclk_period) / 10.0}] [get_clocks mclk]
set_clock_uncertainty -hold  8 [get_clocks mclk]

create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $fclk_period) / 10.0}] [get_clocks fclk]
set_clock_uncertainty -hold  8 [get_clocks fclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off. The flow may leave it free
# (SCAN_EN_FREE=1) so that shift paths also get hold repair.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Left free, scan_en is still static in both modes. Its setup is cut so
  # that the flow does not chase single-cycle paths from it into the fclk
  # flip-flops and through the slices' scan enable trees.
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# SRAM macros have a typical view only
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# mclk ports against the mean mclk arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set fclk_outside [at_mean_arrival fclk]

# L2 ports
set l2_in  [get_ports {l2_valid* l2_data* l2_mask* l2_tag* l2_addr*}]
set l2_out [get_ports {l2_ready*}]
set_input_delay  {*}$mclk_outside -max [expr {0.45 * $mclk_period}] $l2_in
set_input_delay  {*}$mclk_outside -min 0 $l2_in
set_output_delay {*}$mclk_outside -max [expr {0.45 * $mclk_period}] $l2_out
set_output_delay {*}$mclk_outside -min 0 $l2_out

# Channel ports
set ch_in  [get_ports {ch_wr_ready* ch_tr_ready* ch_tret_valid* ch_tret_data*}]
set ch_out [get_ports {ch_wr_valid* ch_wr_data* ch_wr_mask* ch_wr_addr* ch_tr_valid* ch_tr_addr* ch_tret_ready*}]
set_input_delay  {*}$mclk_outside -max [expr {0.40 * $mclk_period}] $ch_in
set_input_delay  {*}$mclk_outside -min 0 $ch_in
set_output_delay {*}$mclk_outside -max [expr {0.40 * $mclk_period}] $ch_out
set_output_delay {*}$mclk_outside -min 0 $ch_out

# ----------------------------------------------------------------------------
# fclk ports against the mean fclk arrival
# ----------------------------------------------------------------------------

# Fabric port
set fab_in  [get_ports {fab_in_valid fab_in_data* fab_out_ready}]
set fab_out [get_ports {fab_in_ready fab_out_valid fab_out_data*}]
set_input_delay  {*}$fclk_outside -max [expr {0.50 * $fclk_period}] $fab_in
set_input_delay  {*}$fclk_outside -min 0 $fab_in
set_output_delay {*}$fclk_outside -max [expr {0.50 * $fclk_period}] $fab_out
set_output_delay {*}$fclk_outside -min 0 $fab_out

# ----------------------------------------------------------------------------
# Scan ports, by the clock of each chain
# ----------------------------------------------------------------------------

# scan_en is static in both modes and reaches every scan flip-flop and clock
# gate, so it has no input delay: where the flow leaves it free, its buffer
# tree gets the whole period.
set_input_delay  {*}$mclk_outside -max 0 [get_ports scan_en]
set_input_delay  {*}$mclk_outside -min 0 [get_ports scan_en]

# Chains 0 to 70 (four slices and seven of the top's) shift on mclk, and the
# top's last one on fclk.
set mclk_scan_in  {}
set mclk_scan_out {}
set fclk_scan_in  {}
set fclk_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain < 71} {
    lappend mclk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend mclk_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend fclk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend fclk_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay  {*}$mclk_outside -max [expr {0.50 * $mclk_period}] $mclk_scan_in
set_input_delay  {*}$mclk_outside -min 0 $mclk_scan_in
set_output_delay {*}$mclk_outside -max [expr {0.50 * $mclk_period}] $mclk_scan_out
set_output_delay {*}$mclk_outside -min 0 $mclk_scan_out
set_input_delay  {*}$fclk_outside -max [expr {0.50 * $fclk_period}] $fclk_scan_in
set_input_delay  {*}$fclk_outside -min 0 $fclk_scan_in
set_output_delay {*}$fclk_outside -max [expr {0.50 * $fclk_period}] $fclk_scan_out
set_output_delay {*}$fclk_outside -min 0 $fclk_scan_out

# In this mode scan_in reaches only the scan inputs of flip-flops, which
# scan_en = 0 deselects, and scan_out carries data only while shifting. The
# pins sit on the east edge, up to 600 um from the chains' ends, so their
# paths are cut here and timed in the shift mode's constraints.
set_false_path -from [get_ports {scan_in*}]
set_false_path -to [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# mrst_n and frst_n are asynchronous to their clocks. Each is bounded by one
# period of its own clock, into its synchronizers and through the forced
# readies and valids, and its hold check is removed because the
# synchronizers release it on their own clock.
set_max_delay -ignore_clock_latency -from [get_ports mrst_n] $mclk_period
set_false_path -hold -from [get_ports mrst_n]
set_max_delay -ignore_clock_latency -from [get_ports frst_n] $fclk_period
set_false_path -hold -from [get_ports frst_n]

# ----------------------------------------------------------------------------
# Crossings between mclk and fclk
# ----------------------------------------------------------------------------

# The Gray pointers of both packet FIFOs and the levels of their clearing
# handshake enter the other clock only at a synchronizer's first stage. Each
# such path is bounded by one mclk period, so that a pointer's bits arrive
# within one sampling period of each other, and has no hold check, since the
# two clocks keep no phase.
set sync_first_stages [get_pins {*u_sync_*sync_first*/D}]
set_max_delay -ignore_clock_latency -to $sync_first_stages $mclk_period
set_false_path -hold -to $sync_first_stages

# A FIFO word is read on the other clock only while the synchronized write
# pointer shows it full, two cycles or more after it was written. Its path
# is bounded by one mclk period, and has no hold check for the same reason.
set out_fifo_words [get_cells {*u_out_fifo.storage*}]
set in_fifo_words  [get_cells {*u_in_fifo.storage*}]
set_max_delay -ignore_clock_latency -from $out_fifo_words -to [get_clocks fclk] $mclk_period
set_false_path -hold -from $out_fifo_words -to [get_clocks fclk]
set_max_delay -ignore_clock_latency -from $in_fifo_words -to [get_clocks mclk] $mclk_period
set_false_path -hold -from $in_fifo_words -to [get_clocks mclk]
