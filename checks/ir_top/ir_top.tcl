# ============================================================================
# ir_top.tcl
# Static drop of the top's grid with spread slice current
# ============================================================================

set phase    $::env(IR_PHASE)
set work     $::env(IR_WORK)
set platform $::env(PLATFORM_DIR)
set nets     {VDD VSS}

proc cannot {message} {
  puts "IR_TOP cannot run: $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_table {path} {
  if {[catch {open $path} file]} {
    cannot "$path is missing"
  }
  set rows {}
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $file
  return $rows
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(IR_BLOCK_LEF)
read_lef [file dirname [info script]]/sink.lef
if {![file readable $::env(IR_DEF)]} {
  cannot "$::env(IR_DEF) is missing"
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IR_BLOCK)} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  cannot "the layout holds no $::env(IR_BLOCK)"
}

# ----------------------------------------------------------------------------
# Crossings of the top's M6 straps with the slices' M5 supply pins
# ----------------------------------------------------------------------------

# A crossing is a via from M5 to M6 of the top's grid whose centre lies on
# one of a slice's own supply pin straps of the same net.
proc pin_boxes {inst net_name} {
  if {[$inst getOrient] ne "R0"} {
    cannot "[$inst getName] is placed [$inst getOrient], and only R0 is read"
  }
  lassign [$inst getOrigin] x0 y0
  set boxes {}
  set mterm [[$inst getMaster] findMTerm $net_name]
  if {$mterm eq "NULL"} {
    return $boxes
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend boxes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                            [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

if {$phase eq "crossings"} {
  set output [open $work/crossings.tsv w]
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      cannot "the layout has no net $net_name"
    }
    set vias {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [via_layers $box] eq {M5 M6}} {
          lappend vias [$box getViaXY]
        }
      }
    }
    foreach inst $slices {
      set count 0
      lassign [$inst getOrigin] x0 y0
      set pins [pin_boxes $inst $net_name]
      foreach point $vias {
        lassign $point x y
        foreach pin $pins {
          lassign $pin left bottom right top
          if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            puts $output [join [list $net_name [$inst getName] \
              [format %.4f [microns $x]] [format %.4f [microns $y]] \
              [format %.4f [microns [expr {$x - $x0}]]] [format %.4f [microns [expr {$y - $y0}]]]] \t]
            incr count
            break
          }
        }
      }
      if {$count == 0} {
        cannot "no M6 strap of $net_name reaches the pins of [$inst getName]"
      }
    }
  }
  close $output

  # Feed points: each must lie on a wire of its net on its layer, and feeds
  # a square as wide as that wire.
  set counts [dict create]
  foreach net_name $nets {
    set vsrc($net_name) [open $work/vsrc.$net_name.txt w]
    dict set counts $net_name 0
  }
  foreach row [read_table $work/points.tsv] {
    lassign $row net_name layer_name x y volts
    set px [expr {round($x * [$block getDbUnitsPerMicron])}]
    set py [expr {round($y * [$block getDbUnitsPerMicron])}]
    set width 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name &&
            $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
          break
        }
      }
      if {$width > 0} {
        break
      }
    }
    if {$width == 0 || $px < [$die xMin] || $px > [$die xMax] || $py < [$die yMin] || $py > [$die yMax]} {
      cannot "the feed point of $net_name at ($x, $y) lies on no $layer_name wire of the net"
    }
    puts $vsrc($net_name) [format "%.3f, %.3f, %.3f, %s" $x $y [microns $width] $volts]
    dict incr counts $net_name
  }
  foreach net_name $nets {
    close $vsrc($net_name)
    if {[dict get $counts $net_name] == 0} {
      cannot "$net_name has no feed point"
    }
  }
  puts "IR_TOP crossings and feed points written"
  exit 0
}

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------

# Sheet resistance is the platform's resistance per micron at the layer's
# minimum width, and a via's is per cut. The platform gives M8, M9, V9 and
# the pad layer none, so they take the values of the layer below.
set rc [read [open $platform/setRC.tcl]]
set ohms [dict create]
foreach {line kind layer_name value} [regexp -all -inline -line \
    {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
  set layer [$tech findLayer $layer_name]
  if {$kind eq "layer"} {
    dict set ohms $layer_name [expr {1000.0 * $value * [microns [$layer getWidth]]}]
  } else {
    dict set ohms $layer_name [expr {1000.0 * $value}]
  }
}
foreach {layer_name below} {M8 M7 M9 M8 V9 V8 Pad M9} {
  if {![dict exists $ohms $layer_name]} {
    dict set ohms $layer_name [dict get $ohms $below]
  }
}
dict for {layer_name value} $ohms {
  [$tech findLayer $layer_name] setResistance $value
}

# ----------------------------------------------------------------------------
# Power: the top's own instances, the slices as sinks on their pins
# ----------------------------------------------------------------------------

foreach net_name $nets {
  set voltage [expr {$net_name eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
}

set powered [dict create]
foreach row [read_table $work/power.tsv] {
  dict set powered [lindex $row 0] [lindex $row 1]
}
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powered $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powered $name]
    dict unset powered $name
  } elseif {[[$inst getMaster] isCore] && [llength [$inst getITerms]] > 2 && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend missing $name
  }
}
if {[dict size $powered] > 0 || [llength $missing] > 0} {
  cannot "the power table and the layout differ: [dict size $powered] rows name no instance\
    ([lrange [dict keys $powered] 0 2]), [llength $missing] cells have no row ([lrange $missing 0 2])"
}
foreach inst $slices {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}

set index 0
foreach row [read_table $work/sinks.tsv] {
  lassign $row net_name slice x y watts
  set master [[ord::get_db] findMaster IR_SINK_$net_name]
  set name "ir_sink_$index"
  set sink [odb::dbInst_create $block $master $name]
  set half [expr {[$master getWidth] / 2}]
  $sink setOrigin [expr {round($x * [$block getDbUnitsPerMicron]) - $half}] \
                  [expr {round($y * [$block getDbUnitsPerMicron]) - $half}]
  $sink setPlacementStatus FIRM
  [$sink findITerm $net_name] connect [$block findNet $net_name]
  set_pdnsim_inst_power -inst $name -power $watts
  incr index
}

# ----------------------------------------------------------------------------
# Drop of each net from its feed points
# ----------------------------------------------------------------------------

foreach net_name $nets {
  analyze_power_grid -net $net_name -vsrc $work/vsrc.$net_name.txt \
    -error_file $work/$net_name.unconnected.txt -voltage_file $work/$net_name.voltage.csv
}
puts "IR_TOP solved"
