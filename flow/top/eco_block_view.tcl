# ============================================================================
# eco_block_view.tcl
# The top's ECO routed against the abstract of the slice's ECO
# ============================================================================

# The top's 1.10 GHz revision holds the slice's ECO, whose router may have
# moved the slice's wires along its edges, where the abstract draws them
# exactly and leaves the rest to the top. The routed top was laid out
# against the base slice's abstract, which its database holds. For the
# route of the ECO, the slices take the ECO's abstract, and every top net
# that breaks a rule against it is routed again. Since a database holds one
# master of a name, the ECO's abstract and its timing views are read under a
# name of their own, and the slices go back to the base name before the
# layout is written, so that the DEF and netlist name the slice's module.
#
# BLOCK_LEF is the slice ECO's abstract, and BLOCK_VIEWS its timing views.

set eco_view_name wbu_slice_eco_view
set eco_view_dir  $results/eco_block_view
set block_name    wbu_slice

# Run-time copy of a file with the slice's names replaced
proc eco_view_copy {source target substitutions} {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {pattern replacement} $substitutions {
    if {[regsub -all -line $pattern $text $replacement text] == 0} {
      error "eco_block_view: '$pattern' not found in $source"
    }
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}

# The slices take the ECO's abstract and timing views. Returns the nets of
# the top that break a rule against it.
proc eco_view_swap_in {corners} {
  global eco_view_name eco_view_dir block_name reports
  file mkdir $eco_view_dir

  set lef $eco_view_dir/$eco_view_name.lef
  eco_view_copy $::env(BLOCK_LEF) $lef [list \
    "^MACRO $block_name\$"        "MACRO $eco_view_name" \
    "^  FOREIGN $block_name "     "  FOREIGN $eco_view_name " \
    "^END $block_name\$"          "END $eco_view_name"]
  read_lef $lef

  set views [dict create]
  foreach view $::env(BLOCK_VIEWS) {
    lassign [split $view :] corner path
    dict set views $corner $path
  }
  foreach corner $corners {
    set lib $eco_view_dir/$eco_view_name.$corner.lib
    eco_view_copy [dict get $views $corner] $lib [list \
      "^library \\($block_name\_"   "library ($eco_view_name\_" \
      "cell \\(\"$block_name\"\\)"  "cell (\"$eco_view_name\")"]
    read_liberty -corner $corner $lib
  }

  set master [[ord::get_db] findMaster $eco_view_name]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $block_name} {
      if {![$inst swapMaster $master]} {
        error "eco_block_view: [$inst getName] does not take the ECO's abstract"
      }
      incr swapped
    }
  }
  if {$swapped == 0} {
    error "eco_block_view: no instance of $block_name"
  }

  # The rules check names both parties of each violation. A violation with
  # no net of the top can't be mended by routing again.
  set report $reports/eco.block_view.drc.rpt
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  set violations 0
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr violations
    if {![regexp -line {^\s*srcs:(.*)$} $entry -> sources]} {
      error "eco_block_view: a violation without its parties in $report"
    }
    set found 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> net]} {
        set db_net [[ord::get_db_block] findNet $net]
        if {$db_net eq "NULL"} {
          error "eco_block_view: net $net of $report not in the design"
        }
        if {[$db_net getSigType] in {SIGNAL CLOCK}} {
          dict set nets $net 1
          incr found
        }
      }
    }
    if {$found == 0} {
      error "eco_block_view: a violation without a signal net in $report: [string trim $entry]"
    }
  }
  if {$violations != [regexp -all {violation type:} $text]} {
    error "eco_block_view: $report not read whole"
  }
  puts "eco: $swapped slices take the ECO's abstract; $violations violations against it, on [dict size $nets] nets of the top"
  return [dict keys $nets]
}

# The slices go back to the base name once routed.
proc eco_view_swap_out {} {
  global block_name eco_view_name
  set master [[ord::get_db] findMaster $block_name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $eco_view_name} {
      if {![$inst swapMaster $master]} {
        error "eco_block_view: [$inst getName] does not take back the name $block_name"
      }
    }
  }
}
