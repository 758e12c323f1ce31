# ============================================================================
# eco.tcl
# Timing ECO of a routed level at the final period
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set top_level [info exists ::env(BLOCK_VIEWS)]
if {$top_level} {
  source $::env(FLOW_DIR)/top/common.tcl
}

# The round starts from the routed level every time, never from an earlier
# ECO database.
load_stage final {SS FF}
set corners {SS FF}

# Parasitics are read ahead of the constraints, because the port budgets
# count from the register nearest the mean clock arrival, which is chosen
# as the constraints are read. They are read again behind them, since the
# port loads that the constraints set are timed wrongly until then.
proc read_timing {spef period} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $period
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

read_timing $results/final.spef $::env(BASE_PERIOD)
report_stage_timing eco.before.$::env(BASE_PERIOD) {SS FF}
read_timing $results/final.spef $::env(FLOW_PERIOD)
report_stage_timing eco.before {SS FF}

# Shift paths keep their hold in the same session, as in the repairs.
set ::env(SCAN_EN_FREE) 1
read_timing $results/final.spef $::env(FLOW_PERIOD)

# ----------------------------------------------------------------------------
# The routed level's cells, for counting what the ECO touches
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] $nets]
}

remove_fillers

# The nets of changed cells get new guides when the session of edits ends.
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

if {$top_level} {
  source $::env(FLOW_DIR)/top/eco_delay_cells.tcl
}

# ----------------------------------------------------------------------------
# Repair where ends miss
# ----------------------------------------------------------------------------

# Each repair runs only where ends still miss, since the hold repair also
# pads ends that meet its margin. Neither may rebuild logic or change the
# clock tree, which are frozen, and a cell that either moves counts as
# touched. SLVT is free up to the specification's share.
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_SL]
set slvt_share 0.32

# The repair aims 5 ps past the period. The sign-off's extraction and timer
# read the slice of R29 0.5 ps slower than the ECO's own +1.2 ps at a zero
# margin, and the round should not end on the edge of either.
set eco_setup_margin 5
if {[worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
}
# Hold is repaired only where an end misses outright. The repair pads every
# end under the margin, and on the top of R17 two ends 0.7 ps inside it
# drew 1,597 buffers and 1,163 resized cells, over the ECO's share.
if {[worst_slack -min] < 0} {
  repair_hold $hold_margin
}
check_slvt "after the ECO"

# ----------------------------------------------------------------------------
# Touched cells
# ----------------------------------------------------------------------------

# A cell is touched when it is new, has another master or has moved. A
# removed cell counts too, and every net on either is routed again.
set touched {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net [lindex $record 2] {
      dict set nets $net 1
    }
  }
}
set changed [expr {[llength $touched] + $removed}]
set share [expr {100.0 * $changed / [dict size $before]}]
puts [format "eco: %d of %d instances touched (%.2f%%): %d changed or new, %d removed" \
  $changed [dict size $before] $share [llength $touched] $removed]

# The specification allows the ECO to touch at most 4% of the instances.
if {$share > 4.0} {
  error [format "eco: %.2f%% of the instances touched, over the 4%% allowed" $share]
}

# ----------------------------------------------------------------------------
# Legal placement with the unchanged cells locked
# ----------------------------------------------------------------------------

# Taps and other cells that are locked already keep their own status.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && $inst ni $touched && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The top routes against the slice ECO's abstract, and its nets that break
# a rule against it are routed anew as well.
if {$top_level} {
  source $::env(FLOW_DIR)/top/eco_block_view.tcl
  foreach net [eco_view_swap_in $corners] {
    dict set nets $net 1
  }
}

# Every net of a changed cell is routed anew, since its pins changed shape.
set destroyed 0
dict for {name unused} $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken up"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

# M1 stays within the cells, as in the routed level.
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -output_drc           $reports/eco.drc.rpt \
  -verbose              1

set file [open $reports/eco.drc.rpt]
puts "eco: detail route left [regexp -all {violation type} [read $file]] violations"
close $file
if {$top_level} {
  eco_view_swap_out
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage eco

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
write_verilog -remove_cells $fillers $results/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef

# ----------------------------------------------------------------------------
# Reports: functional mode at the final and the base period
# ----------------------------------------------------------------------------

unset ::env(SCAN_EN_FREE)
read_timing $results/eco.spef $::env(FLOW_PERIOD)
report_stage_timing eco {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  >> $reports/eco.timing.rpt
# The top's tree also counts the slices' own latency.
set internal [expr {$top_level ? "-include_internal_latency" : ""}]
report_clock_skew {*}$internal -digits 1 >> $reports/eco.timing.rpt
report_clock_latency {*}$internal -digits 1 >> $reports/eco.timing.rpt
report_cell_usage >> $reports/eco.timing.rpt

read_timing $results/eco.spef $::env(BASE_PERIOD)
report_stage_timing eco.$::env(BASE_PERIOD) {SS FF}
