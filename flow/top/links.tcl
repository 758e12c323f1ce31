# ============================================================================
# links.tcl
# Repeaters of the mode links and configuration wires
# ============================================================================

# The links of slices 1 to 3 cross the slices west of them on M6, and a
# repeater in each channel that they pass breaks them into lengths of one
# slice pitch. A repeater stands in the channel west of the slice whose pins
# it serves, at the height of those pins. The repeaters and the wires
# between them are fixed and kept out of later repairs, which would
# otherwise buffer the lengths over the slices by the placement's estimate
# of an average wire and pull the buffers off into the strips.

set block [ord::get_db_block]
set slices [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $block_master ? $inst : [continue]}
}]]

# ----------------------------------------------------------------------------
# Nets that reach a slice beyond the first
# ----------------------------------------------------------------------------

# For each net: the slice pins on it by slice number, and whether a slice
# drives it.
set link_ends [dict create]
set index 0
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp "^([join $link_pins |])" $pin]} {
      continue
    }
    dict lappend link_ends [$net getName] [list $index $iterm]
  }
  incr index
}

proc safe_name {text} {
  return [string trim [regsub -all {[^A-Za-z0-9_]+} [string map {\\ {}} $text] _] _]
}

# ----------------------------------------------------------------------------
# Channel rows
# ----------------------------------------------------------------------------

# Free places for repeaters in channel c, between slice c and slice c + 1:
# rows of the channel within the slice halos, a few places to a row, with
# the taps left clear.
set master [[ord::get_db] findMaster $link_buffer]
set cell_width [$master getWidth]
lassign $macro_halo halo_x halo_y
set places {}
for {set channel 0} {$channel < [llength $slices] - 1} {incr channel} {
  set low  [expr {[[[lindex $slices $channel] getBBox] xMax] + [dbu $halo_x]}]
  set high [expr {[[[lindex $slices [expr {$channel + 1}]] getBBox] xMin] - [dbu $halo_x]}]
  set placed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMin] < $high && [$box xMax] > $low} {
      lappend placed $box
    }
  }
  set channel_places {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left  [expr {max([$box xMin], $low)}]
    set right [expr {min([$box xMax], $high)}]
    if {$right - $left < $cell_width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
    set taken {}
    foreach other $placed {
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] &&
          [$other xMin] < $right && [$other xMax] > $left} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    set slots [expr {($right - $left) / $site}]
    set step [expr {max($slots / $link_row_places, [$master getWidth] / $site + 1)}]
    for {set slot 0} {$slot + [$master getWidth] / $site <= $slots} {incr slot $step} {
      set x [expr {$left + $slot * $site}]
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $x + $cell_width && [lindex $span 1] > $x} {
          set free 0
        }
      }
      if {$free} {
        lappend channel_places [list [$box yMin] $x [$row getOrient]]
      }
    }
  }
  lappend places [lsort -integer -index 0 $channel_places]
}

# The free place in the channel nearest to a height, which is then taken.
proc take_place {channel y} {
  global places
  set list [lindex $places $channel]
  set best -1
  set distance 0
  set index 0
  foreach place $list {
    set gap [expr {abs([lindex $place 0] - $y)}]
    if {$best < 0 || $gap < $distance} {
      set best $index
      set distance $gap
    }
    incr index
  }
  if {$best < 0} {
    error "links: no room left for repeaters in channel $channel"
  }
  lset places $channel [lreplace $list $best $best]
  return [lindex $list $best]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

proc add_repeater {name channel y input output} {
  global block master
  lassign [take_place $channel $y] row_y x orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $inst
}

set repeaters 0
set lengths {}
dict for {name ends} $link_ends {
  set net [$block findNet $name]
  set far [tcl::mathfunc::max {*}[lmap end $ends {lindex $end 0}]]
  if {$far == 0} {
    continue
  }
  lassign [lindex [lsort -integer -index 0 $ends] end] far_slice far_iterm
  lassign [$far_iterm getAvgXY] found pin_x pin_y
  set pin [[$far_iterm getMTerm] getName]
  set label [safe_name [expr {[llength $ends] > 1 ? $pin : "[[lindex $slices $far] getName]_$pin"}]]
  if {[$block findNet "${label}_link0"] ne "NULL"} {
    set label "${label}_[safe_name $name]"
  }

  if {[$far_iterm isOutputSignal]} {
    # Slice to top: the top's loads stay on the net, and the chain runs
    # back from the slice pin through each channel to the west.
    set input $net
    for {set channel 0} {$channel < $far} {incr channel} {
      set output $input
      set input [odb::dbNet_create $block "${label}_link$channel"]
      lappend lengths $input
      add_repeater "${label}_repeater$channel" $channel $pin_y $input $output
      incr repeaters
    }
    $far_iterm disconnect
    $far_iterm connect $input
  } else {
    # Top to slices: each slice's pin joins the length of wire that passes
    # its own west edge.
    set current $net
    for {set channel 0} {$channel < $far} {incr channel} {
      set next [odb::dbNet_create $block "${label}_link$channel"]
      lappend lengths $next
      add_repeater "${label}_repeater$channel" $channel $pin_y $current $next
      incr repeaters
      foreach end $ends {
        lassign $end slice iterm
        if {$slice == $channel + 1} {
          $iterm disconnect
          $iterm connect $next
        }
      }
      set current $next
    }
  }
}

foreach net $lengths {
  $net setDoNotTouch 1
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "links: $repeaters repeaters ($link_buffer) in [expr {[llength $slices] - 1}] channels"
