# ============================================================================
# reset_crossing.tcl
# Asynchronous resets into registers read across clocks
# ============================================================================

set top   $::env(RESET_TOP)
set label "RESET_CROSSING $top"
source [file join [file dirname [info script]] .. timing_common.tcl]

require_files $label {RESET_NETLIST}
read_corner_libraries $::env(PLATFORM_DIR) SS

# ----------------------------------------------------------------------------
# Netlist on Liberty alone
# ----------------------------------------------------------------------------

# No constraints are read, so that no false path, maximum delay or disabled
# arc can hide a path from the walks below. Only the clocks are created.
if {[catch {read_verilog $::env(RESET_NETLIST)} message]} {
  cannot $label "$::env(RESET_NETLIST) cannot be read: $message"
}
if {[catch {link_design $top} message]} {
  cannot $label "$top does not link: $message"
}

proc node_of {name} {
  set at [string last . $name]
  if {$at < 0} {
    return ""
  }
  return [string range $name 0 [expr {$at - 1}]]
}

proc inside {node name} {
  expr {$node ne "" && [string first "$node." $name] == 0}
}

# ----------------------------------------------------------------------------
# Clocks and the registers of each
# ----------------------------------------------------------------------------

set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  cannot $label "the netlist holds no register"
}
set clock_ports {}
foreach object [get_fanin -to [get_nets -of_objects $clock_pins] -startpoints_only -flat] {
  if {[get_property $object is_port]} {
    lappend clock_ports [get_full_name $object]
  }
}
if {[llength $clock_ports] < 2} {
  cannot $label "register clocks come from [llength $clock_ports] input ports, so no two clock domains meet"
}

foreach port $clock_ports {
  create_clock -name $port -period 1.0 [get_ports $port]
}

# Registers include the memories, which have clock-to-output arcs too.
set domain [dict create]
foreach port $clock_ports {
  foreach cell [all_registers -clock $port -cells -edge_triggered] {
    set name [get_full_name $cell]
    dict lappend domain $name $port
    set register($name) $cell
  }
}

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# A register whose asynchronous clear or set an input port drives belongs to
# a reset synchronizer, and its instance names the synchronizer.
set reset_ports [dict create]
set synchronizers [dict create]
foreach pin [all_registers -async_pins] {
  set ports {}
  foreach object [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $object is_port]} {
      lappend ports [get_full_name $object]
      dict set reset_ports [get_full_name $object] $object
    }
  }
  if {[llength $ports] == 0} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set synchronizers [node_of $name] $name [lsort -unique $ports]
}
if {[dict size $synchronizers] == 0} {
  cannot $label "no register takes an input port on an asynchronous clear or set, so no reset synchronizer was found"
}

set sources {}
dict for {node members} $synchronizers {
  set clocks {}
  foreach name [dict keys $members] {
    if {![dict exists $domain $name]} {
      cannot $label "reset synchronizer register $name has no clock"
    }
    set clocks [lsort -unique [concat $clocks [dict get $domain $name]]]
    foreach pin [get_pins -of_objects $register($name) -filter "direction == output"] {
      lappend sources [list $pin [get_full_name $pin] $clocks]
    }
    set is_reset_register($name) 1
  }
  if {[llength $clocks] != 1} {
    cannot $label "reset synchronizer $node runs on [join $clocks { and }]"
  }
  puts "$label: reset synchronizer $node on $clocks from [join [lsort -unique [concat {*}[dict values $members]]] { and }], [dict size $members] registers"
}
dict for {port object} $reset_ports {
  lappend sources [list $object $port {}]
}

# ----------------------------------------------------------------------------
# Crossing FIFOs
# ----------------------------------------------------------------------------

# A FIFO between the clocks is the innermost instance whose registers run
# on two clocks. The instances that hold it, such as the fabric port, are
# not counted as FIFOs.
set node_clocks [dict create]
dict for {name clocks} $domain {
  set node [node_of $name]
  while {$node ne ""} {
    foreach clock $clocks {
      dict set node_clocks $node $clock 1
    }
    set node [node_of $node]
  }
}
set fifos {}
dict for {node clocks} $node_clocks {
  if {[dict size $clocks] < 2} {
    continue
  }
  set innermost 1
  dict for {other other_clocks} $node_clocks {
    if {[dict size $other_clocks] > 1 && [inside $node $other]} {
      set innermost 0
      break
    }
  }
  if {$innermost} {
    lappend fifos $node
  }
}
if {[llength $fifos] == 0} {
  cannot $label "no instance holds registers of two clocks, so no crossing FIFO was found"
}
foreach fifo [lsort $fifos] {
  set count 0
  foreach name [dict keys $domain] {
    incr count [inside $fifo $name]
  }
  puts "$label: crossing FIFO $fifo on [join [lsort [dict keys [dict get $node_clocks $fifo]]] { and }], $count registers"
}

proc fifo_of {name} {
  foreach fifo $::fifos {
    if {[inside $fifo $name]} {
      return $fifo
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Walks through logic
# ----------------------------------------------------------------------------

# Registers whose data, enable, clock or asynchronous pins the given pins
# reach through logic alone, each with the pin where it is reached. A clock
# gate's enable stands for every register behind the gate.
proc reached_registers {pins} {
  set result [dict create]
  set gates {}
  set queue [list $pins ""]
  while {[llength $queue]} {
    set queue [lassign $queue from via]
    foreach pin [get_fanout -from $from -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $::domain $name]} {
        if {![dict exists $result $name]} {
          dict set result $name "[get_property $pin name]$via"
        }
      } elseif {[get_property $cell is_clock_gate] && $name ni $gates} {
        lappend gates $name
        lappend queue [get_pins -of_objects $cell -filter "direction == output"] " through clock gate $name"
      }
    }
  }
  return $result
}

# Startpoints of a register's inputs other than its clock: registers by
# name, and ports.
proc feeding {name} {
  set inputs {}
  foreach pin [get_pins -of_objects $::register($name) -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend inputs $pin
    }
  }
  set result {}
  if {[llength $inputs] == 0} {
    return $result
  }
  foreach object [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $object is_port]} {
      lappend result [get_full_name $object]
    } elseif {[get_property $object is_register_clock]} {
      lappend result [get_full_name [get_cells -of_objects $object]]
    }
  }
  return [lsort -unique $result]
}

# The first register of a level synchronizer samples another clock on
# purpose: nothing of its own clock feeds it, and it feeds only registers of
# its own clock in its own instance.
proc synchronizer_input {name} {
  set clocks [dict get $::domain $name]
  foreach start [feeding $name] {
    if {[dict exists $::domain $start] && [dict get $::domain $start] eq $clocks} {
      return 0
    }
  }
  set outputs [get_pins -of_objects $::register($name) -filter "direction == output"]
  set readers [reached_registers $outputs]
  if {[dict size $readers] == 0} {
    return 0
  }
  foreach reader [dict keys $readers] {
    if {[dict get $::domain $reader] ne $clocks || [node_of $reader] ne [node_of $name]} {
      return 0
    }
  }
  return 1
}

# A register fed by nothing but reset synchronizers and reset inputs is a
# stage of the reset tree, not storage or a pointer.
proc reset_copy {name} {
  set starts [feeding $name]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {![info exists ::is_reset_register($start)] && ![dict exists $::reset_ports $start]} {
      return 0
    }
  }
  return 1
}

# First register of another clock that reads this one through logic
proc other_clock_reader {name} {
  set clocks [dict get $::domain $name]
  set outputs [get_pins -of_objects $::register($name) -filter "direction == output"]
  dict for {reader pin} [reached_registers $outputs] {
    foreach clock [dict get $::domain $reader] {
      if {$clock ni $clocks} {
        return "$reader on $clock"
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Registers reached from each reset
# ----------------------------------------------------------------------------

set reached [dict create]
set offenders [dict create]
set allowed [dict create]
foreach source $sources {
  lassign $source from source_name source_clock
  dict for {name pin} [reached_registers $from] {
    if {[info exists is_reset_register($name)]} {
      continue
    }
    dict set reached $name 1
    set clocks [dict get $domain $name]

    set reasons {}
    if {$source_clock eq ""} {
      lappend reasons "the reset input is not synchronized"
    } elseif {$clocks ne $source_clock && ![synchronizer_input $name]} {
      lappend reasons "runs on [join $clocks { and }], not on $source_clock"
    }
    if {![info exists reader($name)]} {
      set reader($name) [other_clock_reader $name]
    }
    if {$reader($name) ne ""} {
      lappend reasons "read by $reader($name)"
    }
    set fifo [fifo_of $name]
    if {$fifo ne "" && ![reset_copy $name]} {
      lappend reasons "inside crossing FIFO $fifo"
    }
    set line "on [join $clocks { and }] takes $source_name at $pin"
    if {[llength $reasons]} {
      dict lappend offenders $name "$line: [join $reasons {, }]"
    } else {
      dict lappend allowed $name $line
    }
  }
}

# ----------------------------------------------------------------------------
# Offenders and verdict
# ----------------------------------------------------------------------------

foreach name [lsort -dictionary [dict keys $allowed]] {
  foreach line [dict get $allowed $name] {
    puts "$label allowed: $name $line"
  }
}
foreach name [lsort -dictionary [dict keys $offenders]] {
  foreach line [dict get $offenders $name] {
    puts "$label offender: $name $line"
  }
}

set summary "[llength $sources] reset sources reach [dict size $reached] registers through logic alone"
if {[dict size $offenders]} {
  puts "$label: $summary, and [dict size $offenders] of them are read by another clock, sit in a crossing FIFO or run on another clock than the reset: FAIL"
  exit 1
}
puts "$label: $summary, none of them read by another clock, inside a crossing FIFO or on another clock than the reset: PASS"
