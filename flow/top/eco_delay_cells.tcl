# ============================================================================
# eco_delay_cells.tcl
# Delay cells cut on the top's late paths
# ============================================================================

# Hold repair on the global routes found about 6 ps of hold at FF on the
# slices' paths to the channel ports and padded them with three or four
# delay cells each. Extracted, those paths keep about 120 ps of hold at FF
# and miss the final period by up to 10 ps at SS. On each late path the
# largest delay cell is cut to the smallest one of the same Vt, one cell a
# round, as long as every end behind it keeps the hold margin at both
# corners.
set setup_target 15
set delay_cell_pattern {^HB([1-4])xp67_ASAP7_75t_(R|L|SL)$}

proc late_paths {target} {
  find_timing_paths -path_delay max -corner SS -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1
}

proc delay_cells {path} {
  global delay_cell_pattern
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp $delay_cell_pattern [get_property $cell ref_name] -> size vt] && $size > 1} {
      lappend cells [list $size [get_full_name $cell] $vt]
    }
  }
  return [lsort -integer -decreasing -index 0 $cells]
}

proc hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set kept {}
foreach round {1 2 3} {
  set cut 0
  foreach path [late_paths $setup_target] {
    foreach candidate [delay_cells $path] {
      lassign $candidate size cell vt
      if {$cell in $kept} {
        continue
      }
      set master [get_property [get_cells $cell] ref_name]
      replace_cell $cell HB1xp67_ASAP7_75t_$vt
      if {[hold_slack $cell] < $hold_margin} {
        replace_cell $cell $master
        lappend kept $cell
        continue
      }
      incr cut
      break
    }
  }
  puts "eco: round $round cut $cut delay cells"
  if {$cut == 0} {
    break
  }
}
puts "eco: [llength $kept] delay cells kept for hold"
