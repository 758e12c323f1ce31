# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its routed slices
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
set report $::env(FLAT_REPORT)

# ----------------------------------------------------------------------------
# Slack of every path
# ----------------------------------------------------------------------------

set figures {}
foreach {side delay} {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  if {$wns eq "" || ![string is double $wns] || $wns > 1e20} {
    cannot $label "no $side slack was found"
  }
  dict set figures $side [list $wns $tns]
  puts [format "%s %s WNS %.1f ps TNS %.1f ps" $label $side $wns $tns]
}

# ----------------------------------------------------------------------------
# Paths across the slice boundaries
# ----------------------------------------------------------------------------

set boundary [get_pins [lmap instance $slices {string cat $instance /*}]]
if {[llength $boundary] == 0} {
  cannot $label "the slices have no boundary pins"
}

foreach {side delay} {setup max hold min} {
  foreach instance $slices {
    foreach {way direction} {into input out_of output} {
      set pins [get_pins $instance/* -filter "direction == $direction"]
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts "$label $side crossing $way $instance: no constrained path"
        continue
      }
      # One path comes back for each path group: the worst of them counts.
      set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
      puts [format "%s %s crossing %s %s: slack %.1f ps at %s" $label $side [string map {_ " "} $way] \
        $instance [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set file [open $report w]
puts $file "Flat timing in $mode mode at $corner, slices [join $slices {, }]"
close $file
foreach {side delay} {setup max hold min} {
  with_output_to_variable text {
    report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 1
    report_checks -through $boundary -path_delay $delay -group_path_count 1 \
      -fields {slew capacitance fanout} -digits 1
  }
  set file [open $report a]
  puts $file "\n$side paths across the slice boundaries\n$text"
  close $file
}

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
set file [open $report a]
puts $file "\nworst endpoints of each group\n$text"
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set missed {}
dict for {side pair} $figures {
  lassign $pair wns tns
  if {$wns < 0} {
    lappend missed [format "%s WNS %.1f ps" $side $wns]
  }
}
if {[llength $missed]} {
  puts "$label FAIL: [join $missed {, }]"
  exit 1
}
puts "$label PASS"
