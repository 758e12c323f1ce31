# ============================================================================
# common.tcl
# Libraries, stage loading and saving for both levels
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
file mkdir $results $reports

source $::env(LEVEL_SETTINGS)

# ----------------------------------------------------------------------------
# Libraries: every threshold voltage, one session corner or several
# ----------------------------------------------------------------------------

set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

# Corners are named as the kit's Liberty files (SS, TT, FF). The macros and a
# hardened block have one view, which serves every corner.
proc read_libraries {{corners SS}} {
  global platform macro_masters

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
    if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
      read_liberty {*}$scope $::env(BLOCK_LIB)
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints and wire model
# ----------------------------------------------------------------------------

# The functional constraints take the mclk period from PERIOD (ps), so that
# placement can aim at the faster clock while sign-off reads the base one.
proc read_constraints {{period ""}} {
  global platform
  if {$period eq ""} {
    set period $::env(FLOW_PERIOD)
  }
  set ::env(PERIOD) $period
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc load_netlist {} {
  global design
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $design
}

proc load_stage {name {corners SS}} {
  global results
  read_libraries $corners
  read_db $results/$name.odb
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# The one instance of a master whose path, without escapes, matches.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $master matching '$pattern' gives [llength $found] instances"
  }
  return [lindex $found 0]
}

# The highest y (um) at or below the one given at which the master's pins
# lie centred on the tracks of their layer, for an orientation that keeps
# y. A pin between tracks has no access point for the router.
proc on_pin_tracks {master y} {
  set block [ord::get_db_block]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set grid [$block findTrackGrid [$box getTechLayer]]
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set low [expr {[dbu $y] + $centre - $origin}]
        return [microns [expr {$low - $low % $step - $centre + $origin}]]
      }
    }
  }
  return $y
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# The kit's delay cells (HB) are freed for hold repair alone: their weak
# drive makes them poor repeaters, and the electrical and setup repairs
# took them as such.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells {HB*_R HB*_L}]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells HB*]
}

# The SLVT share of the standard cells stops a stage once it passes the
# base's target: the rest is kept for the ECO.
proc check_slvt {label} {
  global slvt_share
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "SLVT %s: %d of %d cells (%.1f%%), at most %.0f%%" $label $slvt $cells \
    [expr {100 * $share}] [expr {100 * $slvt_share}]]
  if {$share > $slvt_share} {
    error [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share}]]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# With corners named, the worst setup and hold ends of each follow.
proc report_stage_timing {name {corners {}}} {
  global reports
  set file $reports/$name.timing.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach corner $corners {
    foreach side {max min} {
      report_checks -corner $corner -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1 >> $file
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $file
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $file
  report_design_area >> $file
}
