# ============================================================================
# synth.tcl
# Synthesis of one level to an ASAP7 netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Words: key=value
# ----------------------------------------------------------------------------

array set opt {
  top      ""
  out      ""
  files    ""
  sdc      ""
  blackbox ""
  boxlib   ""
  libs     ""
  clock    clk
  period   909
  threads  4
}
foreach word $argv {
  set at [string first = $word]
  if {$at < 1} { error "synth.tcl: '$word' is not key=value" }
  set opt([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top out files libs} {
  if {$opt($key) eq ""} { error "synth.tcl: $key= is missing" }
}
file mkdir $opt(out)
set_thread_count $opt(threads)

# ----------------------------------------------------------------------------
# Libraries: the first sets the units, macros and boxes come last
# ----------------------------------------------------------------------------

foreach lib [concat $opt(libs) $opt(boxlib)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fractional drives have poor pin access. Scan flip-flops come in with the
# scan swap, so plain flip-flops must have a scan twin: DFFHQx4 and DFFLQx4
# have none. DFFASRHQNx1 stays for the reset synchronizers, which need an
# asynchronous clear that no scan flip-flop has.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4_* DFFLQx4_*
  DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the sign-off comparison
# with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gates of fewer than 16 registers cost more in clock tree than they save.
set_clock_gating -min_bits 16 -cells ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
foreach line [split [string trim [read [set list [open $opt(files)]]]] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

set boxes {}
foreach box [split $opt(blackbox) ,] {
  lappend boxes -blackbox $box
}
read_rtl -top $opt(top) {*}$boxes {*}$sources

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$opt(sdc) ne ""} {
  read_sdc -read_dir /opt/signoff $opt(sdc)
} else {
  # a module alone: one clock, neighbours taken as registers
  create_clock -name $opt(clock) -period $opt(period) [get_ports $opt(clock)]
  set_clock_uncertainty [expr {0.03 * $opt(period)}] [get_clocks $opt(clock)]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne $opt(clock)} { lappend inputs $port }
  }
  set_input_delay [expr {0.1 * $opt(period)}] -clock $opt(clock) $inputs
  set_output_delay [expr {0.1 * $opt(period)}] -clock $opt(clock) [all_outputs]
}

# Port budgets count from the registers' mean clock arrival, so the estimate
# of the clock tree must not move them.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize -stages $opt(out)/stages
write_hints $opt(out)/hints

report_results > $opt(out)/results.txt
report_cell_usage > $opt(out)/cells.txt
report_estimate > $opt(out)/estimate.txt
report_checks -path_count 20 > $opt(out)/paths.txt
write_register_record $opt(out)/registers.tsv
write_netlist $opt(out)/synth.v
