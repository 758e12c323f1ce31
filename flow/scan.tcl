# ============================================================================
# scan.tcl
# Scan flip-flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

# Port that the clock pin's net comes from, through buffers, inverters and
# clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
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

# True where the net reaches the port through buffers alone.
proc fed_by_port {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every functional flip-flop takes the scan flip-flop of the same edge, drive
# and threshold voltage. DFFHQx4 has Q where its twin has QN, so it gets an
# inverter behind it. Flip-flops with an asynchronous reset have no twin.
proc swap_scan_flops {exclude inverter} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set skipped {}
  set inverted 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> edge negated drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[regexp -- $exclude $name]} {
      lappend skipped $name
      continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $master ($name)"
    }
    set output [expr {$negated eq "N" ? "QN" : "Q"}]
    set nets {}
    foreach pin [list CLK D $output] {
      lappend nets [[$inst findITerm $pin] getNet]
    }
    lassign $nets clock data out
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    if {$negated eq "N"} {
      if {$out ne "NULL"} {
        [$scan findITerm QN] connect $out
      }
    } elseif {$out ne "NULL"} {
      set inverse [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $inverse
      set flip [odb::dbInst_create $block [$db findMaster $inverter] "${name}_q"]
      [$flip findITerm A] connect $inverse
      [$flip findITerm Y] connect $out
      incr inverted
    }
    incr swapped
  }
  puts "scan swap: $swapped flip-flops swapped, $inverted with an inverter, [llength $skipped] left plain"
  foreach name $skipped {
    puts "  plain: $name"
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain of a strip runs south along its west half and back north along its
# east half, snaking across each band of rows, so that it starts and ends at
# the north edge, where the scan pins are.
proc order_strip {flops band} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set across [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend down [list $inst [expr {-$row}] $across]
    } else {
      lappend up [list $inst $row [expr {-$across}]]
    }
  }
  set order {}
  foreach half [list $down $up] {
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $half]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc split_strips {flops count} {
  set sorted [lsort -real -index 1 $flops]
  set total [llength $sorted]
  set strips {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

# The tie that held a scan output low gives way to the chain's last stage;
# a buffer that synthesis put at the port stays.
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set current [$bterm getNet]
  set input ""
  set tie ""
  for {set depth 0} {$depth < 16 && $current ne "NULL"} {incr depth} {
    set driver [net_driver $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      set tie $inst
      break
    }
    if {![is_buffer $inst]} {
      error "$port is driven by [$inst getName], not by a constant"
    }
    set input [$inst findITerm A]
    set current [$input getNet]
  }
  if {$input ne ""} {
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie ne ""} {
    drop_dead_tie [[$tie getFirstOutput] getNet]
  }
}

# A tie cell left with no load goes, with its net.
proc drop_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc stitch_scan_chains {chains first_port band record} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  foreach root [dict keys $domains] {
    if {![dict exists $chains $root]} {
      error "[llength [dict get $domains $root]] scan flip-flops on clock '$root' have no chain"
    }
  }

  set out [open $record w]
  puts $out "# stages from scan_in to scan_out; each passes on QN, the inverse of its state"
  set port $first_port
  foreach {root count} $chains {
    if {![dict exists $domains $root]} {
      error "no scan flip-flops on clock $root"
    }
    foreach strip [split_strips [dict get $domains $root] $count] {
      set order [order_strip $strip $band]
      set previous [port_net "scan_in\[$port\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net [$inst findITerm QN]]
      }
      drive_scan_out "scan_out\[$port\]" $previous
      puts "chain $port: $root, [llength $order] stages"
      puts $out "chain $port in scan_in\[$port\] out scan_out\[$port\] clock $root stages [llength $order] inversions [llength $order]"
      foreach inst $order {
        puts $out "  [$inst getName]"
      }
      incr port
    }
  }
  close $out

  # Every scan enable and every clock gate's test enable hangs on scan_en.
  set enable [port_net scan_en]
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $enable
    } elseif {[regexp {^ICG} $master]} {
      set se [$inst findITerm SE]
      if {![fed_by_port [$se getNet] scan_en]} {
        set tied [$se getNet]
        $se disconnect
        $se connect $enable
        drop_dead_tie $tied
        incr gates
      }
    }
  }
  puts "scan enable: $gates clock gates joined to scan_en"
}
