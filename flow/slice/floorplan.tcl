# ============================================================================
# floorplan.tcl
# Outline, rows, tracks and macro columns of wbu_slice
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_netlist

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_top   [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

# Both columns hang from the north band and run south, each flush with its
# own core edge, so no row piece is left between a macro and the edge. Each
# macro drops the few nanometres that put its pins on the M4 tracks. Abutted
# macros left the router no room for the wire to the pin next to their seam
# (M4 spacing to the other macro), so two M4 pitches separate them.
set column_top [expr {$core_top - $north_band}]

proc place_column {column side top} {
  global core_margin core_right macro_halo macro_stack_gap
  set y [expr {$top + $macro_stack_gap}]
  foreach {role master pattern} $column {
    set inst [find_macro $master $pattern]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set y [on_pin_tracks [$inst getMaster] [expr {$y - $macro_stack_gap - $height}]]
    if {$side eq "west"} {
      place_macro -macro_name [$inst getName] -location [list $core_margin $y] \
        -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] \
        -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    puts "macro $role [$inst getName] $side [format "%.3f %.3f" $y $height]"
  }
}

place_column $west_column west $column_top
place_column $east_column east $column_top

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard halo round each macro keeps cells off its pin edge, and a soft
# strip beyond it on the pin side stays free of logic at global placement,
# so that hold buffers for the SRAM inputs land next to the pins later.
set block [ord::get_db_block]
lassign $macro_halo halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
  set box [$inst getBBox]
  set low  [expr {[microns [$box yMin]] + $halo_y}]
  set high [expr {[microns [$box yMax]] - $halo_y}]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[microns [$box xMax]] + $halo_x}]
  } else {
    set left [expr {[microns [$box xMin]] - $halo_x - $hold_strip_width}]
  }
  create_blockage -region [list $left $low [expr {$left + $hold_strip_width}] $high] \
    -inst [$inst getName] -soft
}

# At the foot of each macro column the lowest SRAM pins meet the logic of
# the south band. Rows there filled to over 80%, and detailed routing could
# not close around that corner, so global placement keeps the density near
# it low.
foreach orient {MY R0} {
  set foot ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq $orient &&
        ($foot eq "" || [[$inst getBBox] yMin] < [[$foot getBBox] yMin])} {
      set foot $inst
    }
  }
  set box [$foot getBBox]
  set edge [microns [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]]
  create_blockage -region [list [expr {$edge - $foot_relief_width}] $core_margin \
    [expr {$edge + $foot_relief_width}] [expr {[microns [$box yMin]] + $foot_relief_height}]] \
    -max_density $foot_relief_density
}

# ----------------------------------------------------------------------------
# Logic column
# ----------------------------------------------------------------------------

set west_edge $core_margin
set east_edge $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
  }
}
set logic_column [expr {$east_edge - $west_edge}]
puts "logic column [format %.3f $logic_column] um between the macro columns"
if {$logic_column < $min_logic_column} {
  error "logic column [format %.2f $logic_column] um is narrower than $min_logic_column um"
}

save_stage 1_floorplan
