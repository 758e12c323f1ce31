# ============================================================================
# floorplan_check.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
source $::env(LEVEL_SETTINGS)
if {![info exists block_master]} {
  set block_master ""
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

# The slice's 52% is the routed figure. The tree, timing repair and hold
# buffers add about four points after placement (runs R09 and R17), so the
# placed slice is held to 48%.
set targets {
  wbu_slice {
    utilization 48.0  utilization_tolerance 3.0
    min_layer M1  max_layer M5  logic_column 57.0  south_band 15.0
    chains {mclk 16}  chain_limit 1000
  }
  swamphen_wbu {
    min_layer M1  max_layer M7  reserved_layer M7  reserved_share 0.3333  reserved_pitch 25.0
    channel 12.0  chains {mclk 7 fclk 1}  chain_limit 1000
  }
}
set target [dict get $targets $design]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global unit
  return [expr {$value / $unit}]
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization of the partition
# ----------------------------------------------------------------------------

set cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cells / $free}]
puts [format "note: die %.3f x %.3f um, %.0f um2 of cells and taps, %.1f%% of the core less macros and blocks" \
  [um [$die dx]] [um [$die dy]] $cells $utilization]

if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  verdict utilization [expr {abs($utilization - $goal) <= $tolerance}] \
    [format "%.1f%% (%.0f um2 of cells and taps over %.0f um2 of core less macros), target %.0f%% within %.1f" \
      $utilization $cells $free $goal $tolerance]
}

# ----------------------------------------------------------------------------
# Macros: placement, orientation, halos and hold strips
# ----------------------------------------------------------------------------

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
set loose {}
set inside 1
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$design eq "wbu_slice"} {
    set want [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "MY" : "R0"}]
  } elseif {$master eq $data_master} {
    set want MY
  } else {
    set want R0
  }
  if {$orient ne $want} {
    lappend wrong "[$inst getName] $orient (not $want)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    set inside 0
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0 && [llength $macros] > 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros face the logic"}]
set detail "all fixed inside the core"
if {[llength $loose]} {
  set detail "not fixed: [join $loose {, }]"
} elseif {!$inside} {
  set detail "a macro leaves the core"
}
verdict macro_placement [expr {[llength $loose] == 0 && $inside}] $detail

set bare {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0} {
    lappend bare [$inst getName]
  }
}
verdict halos [expr {[llength $bare] == 0}] \
  [expr {[llength $bare] ? "no halo: [join $bare {, }]" : "every macro has a halo"}]

# A soft blockage along the pin edge of every SRAM, inside its height.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set unserved {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $block_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach strip $soft {
    set near [expr {min(abs([$strip xMin] - $edge), abs([$strip xMax] - $edge))}]
    if {$near <= 2 * $unit && [$strip yMin] < [$box yMax] && [$strip yMax] > [$box yMin]} {
      set found 1
    }
  }
  if {!$found} {
    lappend unserved [$inst getName]
  }
}
verdict hold_strips [expr {[llength $unserved] == 0}] \
  [expr {[llength $unserved] ? "no soft strip at the pins of [join $unserved {, }]" : "a soft strip lies along the pins of every SRAM"}]

set overlaps 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin] && [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
      incr overlaps
    }
  }
}
verdict keepouts [expr {$overlaps == 0}] "$overlaps rows run under a macro"

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

if {$design eq "wbu_slice"} {
  set west [$core xMin]
  set east [$core xMax]
  set column_bottom [$core yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
  }
  set column [um [expr {$east - $west}]]
  verdict logic_column [expr {$column >= [dict get $target logic_column]}] \
    [format "%.2f um between the macro columns, at least %.0f" $column [dict get $target logic_column]]
  set band [um [expr {$column_bottom - [$core yMin]}]]
  verdict south_band [expr {$band >= [dict get $target south_band]}] \
    [format "%.2f um below the macros, at least %.0f" $band [dict get $target south_band]]
} else {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
  set widest 0.0
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set gap [um [expr {[[[lindex $slices $index] getBBox] xMin] - [[[lindex $slices $index-1] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  verdict channels [expr {[llength $slices] == 4 && $widest <= [dict get $target channel]}] \
    [format "%d slices, widest channel %.3f um, at most %.0f" [llength $slices] $widest [dict get $target channel]]
  set turned {}
  foreach inst $slices {
    if {[$inst getOrient] ne "R0"} {
      lappend turned [$inst getName]
    }
  }
  verdict slice_orientation [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "not R0: [join $turned {, }]" : "every slice is R0"}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_side {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string match "$prefix*" $name]} {
      return 1
    }
  }
  return 0
}

set misplaced {}
set unplaced {}
set high_layer {}
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
if {$design eq "wbu_slice"} {
  set sides [list north $north_pins south $south_pins west $west_pins]
  set band_floor [expr {[$core yMax] - $north_band * $unit}]
} else {
  set sides [list north {l2_ mclk mrst_n} south {ch_} west $west_pins east $east_pins]
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
    lappend high_layer $name
  }
  set want ""
  foreach {side prefixes} $sides {
    if {[has_prefix $name $prefixes]} {
      set want $side
      break
    }
  }
  set side [pin_side $box]
  if {$want eq "" || $side ne $want} {
    lappend misplaced "$name $side"
  } elseif {$design eq "wbu_slice" && $side eq "west" && [$box yMin] < $band_floor} {
    lappend misplaced "$name below the north band"
  }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "[llength $unplaced] unplaced, first [lindex $unplaced 0]" : "every pin is placed"}]
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] on a wrong side: [join [lrange $misplaced 0 5] {, }]" : "every pin is on its edge"}]

# Die pins of the slices' buses lie over the slice pins that they feed.
if {$design eq "swamphen_wbu"} {
  set inner {}
  foreach mterm [[[ord::get_db] findMaster $block_master] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set inner [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
        break
      }
    }
  }
  set widths {}
  dict for {name x} $inner {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict set widths $base [expr {max([expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}], $bit + 1)}]
    }
  }
  set aligned 0
  set astray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![has_prefix $name {l2_ ch_}] || ![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      continue
    }
    if {[dict exists $inner $base]} {
      set index $bit
      set x [dict get $inner $base]
    } elseif {[dict exists $widths $base]} {
      set width [dict get $widths $base]
      set index [expr {$bit / $width}]
      set x [dict get $inner "$base\[[expr {$bit % $width}]\]"]
    } else {
      continue
    }
    set box [pin_box $bterm]
    set want [expr {[[[lindex $slices $index] getBBox] xMin] + $x}]
    if {$box ne "" && abs(([$box xMin] + [$box xMax]) / 2 - $want) <= 1} {
      incr aligned
    } else {
      lappend astray $name
    }
  }
  verdict pins_over_slices [expr {[llength $astray] == 0 && $aligned > 0}] \
    [expr {[llength $astray] ? "[llength $astray] not over their slice pin, first [lindex $astray 0]" : "$aligned die pins over their slice pins"}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layers_ok [expr {$min_routing_layer eq [dict get $target min_layer] && $max_routing_layer eq [dict get $target max_layer]}]
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
      lappend wired [$net getName]
      break
    }
  }
}
verdict routing_layers [expr {$layers_ok && [llength $high_layer] == 0 && [llength $wired] == 0}] \
  "settings $min_routing_layer to $max_routing_layer, target [dict get $target min_layer] to [dict get $target max_layer]; [llength $high_layer] pins and [llength $wired] signal nets above it"

# ----------------------------------------------------------------------------
# Crossbar bands on M7
# ----------------------------------------------------------------------------

if {[dict exists $target reserved_layer]} {
  set layer [$tech findLayer [dict get $target reserved_layer]]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  set total 0
  set reserved 0
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] ne $layer} {
      continue
    }
    foreach x [$grid getGridX] {
      if {$x < [$die xMin] || $x > [$die xMax]} {
        continue
      }
      incr total
      foreach band $bands {
        if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
          incr reserved
          break
        }
      }
    }
  }
  set share [expr {$total ? double($reserved) / $total : 0.0}]
  verdict reserved_share [expr {$share >= [dict get $target reserved_share]}] \
    [format "%d of %d %s tracks (%.1f%%) in %d full-height bands, at least a third" $reserved $total [$layer getName] [expr {100 * $share}] [llength $bands]]

  set widest 0.0
  for {set index 1} {$index < [llength $bands]} {incr index} {
    set pitch [um [expr {[lindex $bands $index 0] - [lindex $bands $index-1 0]}]]
    set widest [expr {max($widest, $pitch)}]
  }
  set edge_gap [um [expr {max([lindex $bands 0 0] - [$die xMin], [$die xMax] - [lindex $bands end 1])}]]
  verdict reserved_pitch [expr {[llength $bands] > 1 && $widest <= [dict get $target reserved_pitch] && $edge_gap <= [dict get $target reserved_pitch]}] \
    [format "band pitch %.3f um, edge gap %.3f um, at most %.0f" $widest $edge_gap [dict get $target reserved_pitch]]

  set crossing 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        foreach band $bands {
          if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
            incr crossing
          }
        }
      }
    }
  }
  verdict reserved_free [expr {$crossing == 0}] "$crossing power shapes on [$layer getName] inside a band"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc passes {inst} {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [passes $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc from_port {net port} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![passes [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set problems {}
set lengths {}
set domains {}
set chained 0
set port $scan_first_port
foreach {domain count} [dict get $target chains] {
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    set length 0
    set ends ""
    set last ""
    set roots {}
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL" && $length <= 4 * [dict get $target chain_limit]} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] > 1} {
        lappend problems "chain $port forks"
        break
      }
      if {[llength $flops] == 1} {
        set last [lindex $flops 0 1]
        incr length
        dict set roots [clock_port [$last findITerm CLK]] 1
        if {[regexp -- $scan_exclude [$last getName]]} {
          lappend problems "chain $port passes [$last getName]"
        }
        set net [[$last findITerm QN] getNet]
        continue
      }
      foreach item $ports {
        if {[lindex $item 1] eq "scan_out\[$port\]"} {
          set ends [lindex $item 1]
        }
      }
      break
    }
    if {$ends eq ""} {
      lappend problems "chain $port does not reach scan_out\[$port\]"
    }
    if {[dict keys $roots] ne [list $domain]} {
      lappend problems "chain $port clocks [dict keys $roots], not $domain"
    }
    if {$last ne "" && [regexp -- $scan_exclude [$last getName]]} {
      lappend problems "chain $port ends on a synchronizer"
    }
    lappend lengths $length
    incr chained $length
    incr port
  }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]

set limit [dict get $target chain_limit]
verdict scan_chains [expr {[llength $problems] == 0 && $chained == [llength $scan_flops]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $lengths] chains from scan_in\[$scan_first_port\] hold all $chained scan flip-flops"}]
verdict chain_length [expr {$longest > 0 && $longest < $limit}] \
  "longest $longest, under $limit (lengths [join $lengths { }])"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master] && ![regexp -- $scan_exclude [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_swap [expr {[llength $plain] == 0}] \
  [expr {[llength $plain] ? "[llength $plain] functional flip-flops left plain, first [lindex $plain 0]" : "[llength $scan_flops] scan flip-flops, synchronizers left plain"}]

set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master] && ![from_port [[$inst findITerm SE] getNet] scan_en]} {
    lappend loose [$inst getName]
  }
}
verdict scan_enable [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] enables not fed by scan_en, first [lindex $loose 0]" : "scan_en reaches every scan and clock-gate enable"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
