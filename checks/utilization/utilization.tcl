# ============================================================================
# utilization.tcl
# Standard-cell utilization of one partition against its target
# ============================================================================

set level    $::env(UTIL_LEVEL)
set database $::env(UTIL_DB)
set target   52.0
set label    "UTILIZATION $level"

proc cannot {message} {
  global label
  puts "$label cannot measure: $message"
  exit 1
}

if {![file readable $database] || [file size $database] == 0} {
  cannot "$database is missing or empty"
}

# ----------------------------------------------------------------------------
# Database, or a DEF over the kit's LEF
# ----------------------------------------------------------------------------

if {[file extension $database] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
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
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  cannot "$database holds no design"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
# The core is the rows' extent, so a design without rows has none to measure.
if {[llength [$block getRows]] == 0} {
  cannot "$database has no rows, so no core area"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]

# ----------------------------------------------------------------------------
# Areas: cells and taps, fill and decap apart, macros and slices off the core
# ----------------------------------------------------------------------------

set cells 0.0
set count 0
set fill 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macros [expr {$macros + $width / $unit * $height / $unit}]
    }
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill [expr {$fill + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set free [expr {$core_area - $macros}]
if {$count == 0 || $free <= 0} {
  cannot "$count standard cells over [format %.1f $free] um2 of free core"
}

# ----------------------------------------------------------------------------
# Figure against the target
# ----------------------------------------------------------------------------

# The target is given to whole percent, so it is met when the figure rounds
# to it.
set utilization [expr {100.0 * $cells / $free}]
set verdict [expr {round($utilization) == round($target) ? "MET" : "MISSED"}]
puts [format "%s: %.2f%% (%.1f um2 of %d cells and taps over %.1f um2 of core less %.1f um2 of macros; %.1f um2 of fill and decap left out), target %.0f%%: %s" \
  $label $utilization $cells $count $free $macros $fill $target $verdict]
