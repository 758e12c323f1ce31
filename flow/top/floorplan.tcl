# ============================================================================
# floorplan.tcl
# Outline, slices, metadata macros and crossbar bands of swamphen_wbu
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_netlist
set block [ord::get_db_block]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instances of one master in the order of the first number in their path.
proc indexed {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "[$inst getName] has no index in its path"
      }
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

set slices     [indexed $block_master]
set data_banks [indexed $data_master]
set tag_banks  [indexed $tag_master]
if {[llength $slices] != $block_count} {
  error "[llength $slices] instances of $block_master, not $block_count"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set db          [ord::get_db]
set site        0.054
set slice_width  [microns [[$db findMaster $block_master] getWidth]]
set slice_height [microns [[$db findMaster $block_master] getHeight]]
set data_width   [microns [[$db findMaster $data_master] getWidth]]
set tag_width    [microns [[$db findMaster $tag_master] getWidth]]

set slice_y  [snap_up [expr {$core_margin + $strip_height}] $block_step_y]
set data_x   [snap_up [expr {$core_margin + $fabric_zone}] $site]
set tag_x    [snap_up [expr {$data_x + $data_width + $logic_channel}] $site]
set slice0_x [snap_up [expr {$tag_x + $tag_width + $block_gap}] $block_step_x]
set pitch_x  [snap_up [expr {$slice_width + $block_channel}] $block_step_x]

set die_width  [expr {$slice0_x + ($block_count - 1) * $pitch_x + $slice_width + $east_strip + $core_margin}]
set die_height [expr {2 * $slice_y + $slice_height}]
set die_width  [snap_up $die_width $site]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "die [format "%.3f x %.3f" $die_width $die_height] um, slice pitch [format %.3f $pitch_x] um"

# ----------------------------------------------------------------------------
# Slices, west to east
# ----------------------------------------------------------------------------

set index 0
foreach inst $slices {
  set x [expr {$slice0_x + $index * $pitch_x}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "slice $index [$inst getName] at [format "%.3f %.3f" $x $slice_y]"
  incr index
}

# ----------------------------------------------------------------------------
# Metadata macros: data column MY, tag column R0, facing each other
# ----------------------------------------------------------------------------

# Bank b of both columns sits at the same height, bank 0 to the north, and
# the columns hang from the top of the slices. Each macro drops onto the M4
# tracks of its pins, and two M4 pitches separate neighbours, since the
# router found no room for the pin wires beside the seam of abutted macros
# in the slice.
set column_top [expr {$slice_y + $slice_height}]
foreach column [list $data_banks $tag_banks] x [list $data_x $tag_x] orient {MY R0} {
  set y [expr {$column_top + $macro_stack_gap}]
  foreach inst $column {
    set y [on_pin_tracks [$inst getMaster] [expr {$y - $macro_stack_gap - [microns [[$inst getMaster] getHeight]]}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
foreach inst [concat $slices $data_banks $tag_banks] {
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}

# Soft strips on the pin side of each SRAM keep room for hold buffers.
foreach inst [concat $data_banks $tag_banks] {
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

# The strips and channels from slice 0 eastward hold only port buffers and
# repeaters. A soft blockage over them keeps the logic of global placement
# in the top region, and goes before the port buffers are legalized.
set east_of [expr {$slice0_x - $halo_x}]
create_blockage -region [list $east_of $core_margin [expr {$die_width - $core_margin}] \
  [expr {$die_height - $core_margin}]] -soft

# ----------------------------------------------------------------------------
# Crossbar bands on M7
# ----------------------------------------------------------------------------

# A third of the M7 tracks stays free for the chip's crossbar: a band of
# whole tracks in the middle of each of n equal cells across the die, as
# routing obstructions over the full height. The cells are as few as the
# pitch limit allows, and each band takes a third of the tracks, rounded up.
set layer        [[$db getTech] findLayer $reserved_layer]
set track_pitch  [microns [$layer getPitchX]]
set track_offset [microns [$layer getOffsetX]]
set cells        [expr {int(ceil($die_width / $reserved_pitch))}]
set cell         [expr {$die_width / $cells}]
set tracks       [expr {int(floor(($die_width - $track_offset) / $track_pitch)) + 1}]
set band_tracks  [expr {int(ceil(double($tracks) / (3 * $cells)))}]
for {set index 0} {$index < $cells} {incr index} {
  set middle [expr {($index + 0.5) * $cell}]
  set first  [expr {int(round(($middle - $track_offset) / $track_pitch - $band_tracks / 2.0))}]
  set left   [expr {$track_offset + ($first - 0.5) * $track_pitch}]
  set right  [expr {$left + $band_tracks * $track_pitch}]
  odb::dbObstruction_create $block $layer [dbu $left] 0 [dbu $right] [dbu $die_height]
}
puts "$cells bands of $band_tracks $reserved_layer tracks every [format %.3f $cell] um"

save_stage 1_floorplan
