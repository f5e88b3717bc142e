set folder [lindex $argv 0]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc contents {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc present {path} {
  return [expr {[file exists $path] && [file size $path] > 0}]
}

# every view present
set views {turmeric.gds turmeric.v turmeric.lef turmeric_ss.lib turmeric_ff.lib
  turmeric_ss.spef turmeric_ff.spef turmeric.sdc turmeric_shift.sdc}
foreach view $views {
  set path $folder/$view
  if {![file exists $path]} {
    fail "$view is missing"
  } elseif {[file size $path] == 0} {
    fail "$view is empty"
  } else {
    puts [format "%-20s %12d bytes" $view [file size $path]]
  }
}

# parasitics and clocks in the text views
foreach {view pattern} {
  turmeric_ss.spef {*D_NET *}
  turmeric_ff.spef {*D_NET *}
  turmeric.sdc {*create_clock -name core_clk *}
  turmeric_shift.sdc {*create_clock -name core_clk *}
} {
  if {[present $folder/$view] && ![string match $pattern [contents $folder/$view]]} {
    fail "$view has no [string trim $pattern { *}]"
  }
}

# the table of one arc in a Liberty view, empty when the view has no such arc
proc arc_values {text pin related type table} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set end $start} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} break
    }
  }
  set body [string range $text $start $end]
  foreach group [lrange [split [string map {timing() \u0001} $body] \u0001] 1 end] {
    if {![regexp "related_pin\\s*:\\s*\"$related\"\\s*;" $group]} continue
    if {![regexp "timing_type\\s*:\\s*$type\\s*;" $group]} continue
    if {[regexp "$table\\(\[^)\]*\\)\\s*\\x7b\[^\\x7d\]*values\\(\"(\[^\"\]*)\"\\)" $group -> values]} {
      return [split [string map {" " ""} $values] ,]
    }
  }
  return {}
}

# corners kept apart
# a session with both corners loaded gives the fast view the slow operating
# point and the slow clock latency, while its arcs still differ from the slow view
set operating_points {turmeric_ss.lib {0.63 100} turmeric_ff.lib {0.77 0}}
dict for {view point} $operating_points {
  if {![present $folder/$view]} continue
  lassign $point voltage temperature
  set text [contents $folder/$view]
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)\s*;} $text -> found_voltage]
      || ![regexp {nom_temperature\s*:\s*([-0-9.]+)\s*;} $text -> found_temperature]} {
    fail "$view gives no operating point"
  } elseif {$found_voltage != $voltage || $found_temperature != $temperature} {
    fail "$view is at $found_voltage V and $found_temperature C, not $voltage V and $temperature C"
  } else {
    puts "$view: $found_voltage V, $found_temperature C"
  }
}

# the samples are pass-through arcs, which have no macro in their paths;
# the clock-to-output must be slower at SS, while a setup arc only has to differ
# because the clock latency that it subtracts grows at SS too
set samples {
  {tx_out[0] core_clk rising_edge cell_rise slower}
  {tx_in[0] core_clk setup_rising rise_constraint different}
}
if {[present $folder/turmeric_ss.lib] && [present $folder/turmeric_ff.lib]} {
  set slow_text [contents $folder/turmeric_ss.lib]
  set fast_text [contents $folder/turmeric_ff.lib]
  foreach sample $samples {
    lassign $sample pin related type table rule
    set slow [arc_values $slow_text $pin $related $type $table]
    set fast [arc_values $fast_text $pin $related $type $table]
    set label "$pin $type $table from $related"
    if {![llength $slow] || ![llength $fast]} {
      fail "$label is not in both Liberty views"
      continue
    }
    puts "$label: SS [join $slow {, }] ps"
    puts "$label: FF [join $fast {, }] ps"
    if {$slow eq $fast} {
      fail "$label is the same at SS and FF, so the corners were mixed"
    } elseif {$rule eq "slower" && [lindex $slow 0] <= [lindex $fast 0]} {
      fail "$label is not slower at SS than at FF"
    }
  }
}

# abstract pins against netlist ports
# the netlist leaves out the supplies, so only signal pins are compared
if {[present $folder/turmeric.lef] && [present $folder/turmeric.v]} {
  set lef_pins {}
  set pin ""
  foreach line [split [contents $folder/turmeric.lef] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> word]} {
      set direction [string tolower $word]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
      if {$use eq "SIGNAL"} {
        dict set lef_pins $pin $direction
      }
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }

  set ports {}
  set inside 0
  foreach line [split [contents $folder/turmeric.v] "\n"] {
    if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
      set inside [expr {$module eq "turmeric"}]
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction range msb lsb name]} continue
    if {$range eq ""} {
      dict set ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set ports "$name\[$bit\]" $direction
    }
  }

  puts "turmeric.lef: [dict size $lef_pins] signal pins, turmeric.v: [dict size $ports] ports"
  if {![dict size $ports]} {
    fail "turmeric.v declares no ports"
  }
  foreach name [lsort [dict keys $ports]] {
    if {![dict exists $lef_pins $name]} {
      fail "port $name of turmeric.v has no pin in turmeric.lef"
    } elseif {[dict get $lef_pins $name] ne [dict get $ports $name]} {
      fail "port $name is [dict get $ports $name] in turmeric.v and [dict get $lef_pins $name] in turmeric.lef"
    }
  }
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $ports $name]} {
      fail "pin $name of turmeric.lef is no port of turmeric.v"
    }
  }
}

if {[llength $failures]} {
  puts "check_handoff: [llength $failures] failures"
  exit 1
}
puts "check_handoff: pass"
