# ============================================================================
# timing_common.tcl
# Libraries, parasitics and clock sinks for the own checks
# ============================================================================

# Every failure to read or measure ends here, before any verdict line, so
# that the caller counts the run as failed.
proc cannot {label message} {
  puts "$label cannot run: $message"
  exit 1
}

proc require_files {label names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
      cannot $label "$name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}]) is missing or empty"
    }
  }
}

# ----------------------------------------------------------------------------
# Libraries of one corner (SS, TT or FF)
# ----------------------------------------------------------------------------

proc read_corner_libraries {platform corner} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Parasitics on every loaded driver
# ----------------------------------------------------------------------------

# A driver without parasitics is timed as a bare pin. Unconnected outputs
# (adder carries, unused macro bits) have no wire and are left out.
proc require_annotation {label} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    cannot $label "[llength $bare] loaded drivers have no parasitics, such as [join [lrange $bare 0 4] {, }]"
  }
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Late arrivals of the rising edge at every register clock pin, flip-flops
# and memories apart; skew is the spread over both. A hardened block's clock
# pin is shown apart, since its view holds the block's own tree. The worst
# skew between registers joined by a path comes from the timer, with CRPR.
proc clock_sink_summary {label clock {blocks {}}} {
  set flops {}
  set memories {}
  set block_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    set cell [get_lib_cells -quiet -of_objects [$pin instance]]
    if {$cell ne "" && [get_name $cell] in $blocks} {
      lappend block_pins $arrival
    } elseif {$cell ne "" && [get_property $cell is_memory]} {
      lappend memories $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {[llength $flops] == 0} {
    cannot $label "clock $clock reaches no flip-flop"
  }
  set all [concat $flops $memories]
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

  set path_skew {}
  foreach side {setup hold} {
    with_output_to_variable text {report_clock_skew -$side -clocks $clock -digits 1}
    if {![regexp "(-?\[0-9.\]+) $side skew" $text -> value]} {
      cannot $label "no $side skew was reported for $clock"
    }
    lappend path_skew $value
  }

  set line [format "%s: %d flip-flops, insertion %.1f to %.1f ps (mean %.1f)" $clock [llength $flops] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean]
  if {[llength $memories]} {
    append line [format ", %d memories %.1f to %.1f ps" [llength $memories] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
  }
  append line [format ", skew %.1f ps over these" [expr {$high - $low}]]
  if {[llength $block_pins]} {
    append line [format ", %d block clock pins %.1f to %.1f ps" [llength $block_pins] \
      [tcl::mathfunc::min {*}$block_pins] [tcl::mathfunc::max {*}$block_pins]]
  }
  append line [format "; worst path skew %.1f ps setup and %.1f ps hold" {*}$path_skew]
  return $line
}
