# ============================================================================
# views.tcl
# Abstract and timing view of the slice at one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
load_stage $::env(VIEW_STAGE) $corner

# The view is written from a copy of the constraints without the driving
# cell of the inputs, which would otherwise count into every arc from the
# clock port. Scan shift is left free, so that the scan ports keep their
# arcs for the top's shift mode.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set copy $results/views.$::env(VIEW_STAGE).$corner.sdc
set file [open $copy w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $file $line
  }
}
close $file
set ::env(SDC_FILE) $copy
set ::env(SCAN_EN_FREE) 1

if {$::env(VIEW_STAGE) in {final eco}} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $results/$::env(VIEW_STAGE).spef
} else {
  read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# A box as "layer xMin yMin xMax yMax" in database units, moved by x and y
proc shape_line {layer box x y} {
  return [format "%s %d %d %d %d" [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
    [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
}

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  # The slice owns M1 to M5 over its core, so the abstract blocks every
  # layer that it uses and keeps only the pins open.
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The blockages stop at the core edge, as the slice's cells and rails do.
  # Blocked out to the die edge, the pins sat in closed gcells, and the
  # top's trial route overflowed along every slice edge.
  set die [[ord::get_db_block] getDieArea]
  set whole [format "RECT  0 0 %g %g ;" [microns [$die xMax]] [microns [$die yMax]]]
  set inset [format "RECT  %g %g %g %g ;" $core_margin $core_margin \
    [expr {[microns [$die xMax]] - $core_margin}] [expr {[microns [$die yMax]] - $core_margin}]]
  set file [open $::env(VIEW_LEF)]
  set text [read $file]
  close $file
  set text [string map [list $whole $inset] $text]

  # The slice also routes in the strip between its core and die edges,
  # which the blockages leave open to the top. Every wire and via of the
  # slice is listed for flow/edge_abstract.py, which draws them into the
  # abstract near the edges: without them the top's wires met the slice's
  # there. A shape of a net with one pin is listed under that pin.
  if {[info exists ::env(VIEW_SHAPES)]} {
    set block [ord::get_db_block]
    set file [open $::env(VIEW_SHAPES) w]
    puts $file [format "core %d %d %d %d" [expr {[$die xMin] + [dbu $core_margin]}] \
      [expr {[$die yMin] + [dbu $core_margin]}] [expr {[$die xMax] - [dbu $core_margin]}] \
      [expr {[$die yMax] - [dbu $core_margin]}]]
    puts $file "units [dbu 1]"
    puts $file [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file [format "macro %d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shape [odb::dbShape]
    set wire_shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      set owner -
      if {![$net isSpecial] && [llength [$net getBTerms]] == 1} {
        set owner [[lindex [$net getBTerms] 0] getName]
        foreach pin_shape [[lindex [$net getBTerms] 0] getBPins] {
          foreach box [$pin_shape getBoxes] {
            puts $file "pin $owner [shape_line [$box getTechLayer] $box 0 0]"
          }
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            foreach cut [$box getViaBoxes] {
              puts $file "wire - [shape_line [$cut getTechLayer] [$cut getBox] 0 0]"
            }
          } else {
            puts $file "wire - [shape_line [$box getTechLayer] [$box getBox] 0 0]"
          }
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      $wire_shapes begin $wire
      while {[$wire_shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            puts $file "wire $owner [shape_line [$box getTechLayer] [$box getBox] $x $y]"
          }
        } else {
          puts $file "wire $owner [shape_line [$shape getTechLayer] [$shape getBox] 0 0]"
        }
      }
    }
    close $file
  }

  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file $text
  close $file
}
