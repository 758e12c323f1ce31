# ============================================================================
# clock_tree.tcl
# Clock tree of the top, balanced to the slices' insertion delay
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/common.tcl

# The fast corner is read too, for hold into the slices.
load_stage 7_detail_place {SS FF}
set ::env(SCAN_EN_FREE) 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer

# The platform prices clock wires at about three times the resistance of the
# M5 that the tree is routed on, which made the tree deeper than it needs.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# Left on the net, the SRAMs get a macro tree of their own, balanced apart
# from the registers and clocked well ahead of them, which costs hold
# buffers at every SRAM output. They rejoin the register tree below.

# Each macro keeps the driver of its clock net, by name, since the tree
# rebuilds the nets below it. The slices stay on the tree, which reads their
# insertion delay from the minimum and maximum clock tree paths of their
# timing view and clocks them that much earlier than the top's registers.
set sram_roots {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      set root [list [get_full_name [get_cells -of_objects $driver]] [get_property $driver lib_pin_name]]
    } else {
      set root [list "" [get_full_name [get_ports -of_objects $net]]]
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict set sram_roots [$inst getName] $root
    dict lappend sram_pins [$inst getName] $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength [concat {*}[dict values $sram_pins]]] clock pins of [dict size $sram_pins] SRAMs taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Options of the router's own for the tree (a bound on skew) come from the
# tool settings.
set tool_options [expr {[info exists ::env(PNR_CTS_ARGS)] ? $::env(PNR_CTS_ARGS) : {}}]
clock_tree_synthesis \
  -buf_list        $clock_buffers \
  -root_buf        $clock_root_buffer \
  -apply_ndr       root_only \
  {*}$tool_options
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from
# the same net as the leaf buffer nearest to them, and sized for the SRAM's
# clock load, which is about that of 25 registers. Leaves are sought below
# the SRAM's own clock net through buffers alone, so that it keeps its
# gating and polarity, and only those that drive registers count: nets that
# feed clock gates alone lie higher up the tree.
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set driver ""
    set registers 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^BUF} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set block [ord::get_db_block]
dict for {name pins} $sram_pins {
  lassign [dict get $sram_roots $name] driver pin
  if {$driver eq ""} {
    set root [[$block findBTerm $pin] getNet]
  } else {
    set root [[[$block findInst $driver] findITerm $pin] getNet]
  }

  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set nearest ""
  set best 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the register tree below [$root getName] for $name"
  }

  # The buffer stands just off the pin edge, on the logic side; the
  # legalizer moves it past the halo and the hold strip.
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "${name}_clock_leaf"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$leaf findITerm A] connect [[$nearest findITerm A] getNet]
  [$leaf getFirstOutput] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set macro [[$block findInst $name] getBBox]
  set side [expr {[[$block findInst $name] getOrient] eq "MY" ? 1 : -1}]
  set edge [expr {$side > 0 ? [$macro xMax] : [$macro xMin]}]
  $leaf setLocation [expr {round($edge + $side * [dbu 2.0])}] [expr {round($y)}]
  $leaf setPlacementStatus PLACED
  puts [format "clock tree: %s clocked beside %s, which stands %.1f um from its clock pins" \
    $name [$nearest getName] [microns $best]]
}

# ----------------------------------------------------------------------------
# Legal placement and port budgets against the built tree
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slices between the ports
# ----------------------------------------------------------------------------

# The tree meets the slices at their insertion delay, but an input port's
# budget into a slice also carries the derates of the top's whole tree,
# which its outputs do not. The slices' clock is delayed at their pins by
# half the difference of the worst setup slacks into them and at the output
# ports, and by no more than half the difference of setup and hold into
# them, since the hold buffers that a later clock needs sit on the same
# paths. Hold is taken at the worse of both corners, since the fast one
# binds. Read at the slow corner alone, it let a 30 ps buffer through, and
# the delay cells that hold repair then put on about 1,800 slice inputs cost
# the repair on the global routes some 5,400 buffers.
proc worst_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  regexp {\(mclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

set slices [get_cells -filter "ref_name == $block_master"]
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
set setup_in  [worst_slack $slice_inputs max]
set hold_in   [worst_slack $slice_inputs min]
set setup_out [worst_slack [all_outputs] max]
set delay [expr {min(($setup_out - $setup_in) / 2, ($hold_in - $setup_in) / 2)}]
puts [format "clock tree: into the slices setup %.1f ps and hold %.1f ps (both corners), output ports setup %.1f ps" \
  $setup_in $hold_in $setup_out]

set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach slice $slices {
  set inst [$block findInst [get_full_name $slice]]
  set pin [get_pins -of_objects $slice -filter "is_clock == 1"]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set start [clock_arrival $pin]
  set count 0
  while {[clock_arrival $pin] - $start < $delay - 5} {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master "[$inst getName]_clock_delay$count"]
    set net [odb::dbNet_create $block "[$inst getName]_delayed_clock$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer getFirstOutput] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation [expr {$x - [dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock tree: %s clocked %.1f ps later by %d buffers" [$inst getName] \
    [expr {[clock_arrival $pin] - $start}] $count]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Latency and skew are those of the slow corner and count the insertion
# delay inside the slices.
set file $reports/8_clock_tree.clock.rpt
report_clock_latency -scenes SS -include_internal_latency -digits 1 > $file
report_clock_skew -scenes SS -include_internal_latency -digits 1 >> $file
report_clock_skew -scenes SS -include_internal_latency -hold -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $file
report_stage_timing 8_clock_tree

save_stage 8_clock_tree
