# ============================================================================
# common.tcl
# Libraries of swamphen_wbu with the slice's view by corner
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries: the slice's own view at each corner
# ----------------------------------------------------------------------------

# BLOCK_VIEWS pairs each corner with the slice's Liberty written at that
# corner. A session with one corner reads only that corner's view.
proc read_libraries {{corners SS}} {
  global platform macro_masters

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(BLOCK_LEF)

  set views [dict create]
  foreach view $::env(BLOCK_VIEWS) {
    lassign [split $view :] corner path
    dict set views $corner $path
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
    read_liberty {*}$scope [dict get $views $corner]
  }
}
