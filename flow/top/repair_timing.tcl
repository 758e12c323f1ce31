# ============================================================================
# repair_timing.tcl
# Setup and hold repair of the top behind the clock tree
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/common.tcl

load_stage 8_clock_tree {SS FF}

# The port budgets count from the mean arrival of the built tree, and
# scan_en stays free, so shift paths get hold repair too.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair on the tree
# ----------------------------------------------------------------------------

repair_design

# ----------------------------------------------------------------------------
# Setup at the repair period
# ----------------------------------------------------------------------------

# RVT and LVT first, then SLVT for the paths that these leave short, so
# that SLVT stays near its share of the base and the rest is kept for the
# ECO. The repair keeps the synthesized logic and its pin order: cones that
# it rebuilt in the RS encoder's XOR trees were left undecided by the
# equivalence check, for no slack gained.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
report_worst_slack -max -digits 1

unset_dont_use [get_lib_cells *_SL]
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_SL]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
check_slvt "after setup repair"

detailed_placement

# ----------------------------------------------------------------------------
# Hold at both corners
# ----------------------------------------------------------------------------

# The strips along the SRAM pins were kept free for hold buffers: the
# legalizer takes soft blockages for hard ones, so they go only now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_hold $hold_margin

# A hold buffer may end up driving the SRAM pins of both banks, which lie
# a macro height apart, beyond its slew limit. The electrical repair splits
# such nets, and hold is repaired again behind it. Hold comes last, since
# the few slews that two rounds leave are repaired on the global routes.
foreach round {1 2} {
  repair_design
  repair_hold $hold_margin
}
check_slvt "after hold repair"

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# Every input must reach its logic through a buffer, and timing repair can
# take out the buffer of an input that drives only the clears of its reset
# synchronizers (frst_n on the layout of R17). Such a port gets one here,
# ahead of the last legalization. Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set net [get_nets -of_objects $port]
  set bare 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match BUF* $master] && $master ne $block_master} {
      set bare 1
    }
  }
  if {$bare} {
    # A bus bit's brackets stay out of the instance name, since the DEF
    # writes them bare and the parasitics escaped, and a reader that takes
    # both then finds the buffer in only one of them.
    insert_buffer -net $net -buffer_cell $input_buffer \
      -buffer_name input_[string map {[ _ ] _} $name]
    puts "input buffer on $name"
  }
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 9_repair_timing {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  >> $reports/9_repair_timing.timing.rpt

save_stage 9_repair_timing
