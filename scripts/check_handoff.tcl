set folder [lindex $argv 0]
set failures {}
set open_nets {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc contents {path {mode text}} {
  set channel [open $path]
  if {$mode eq "binary"} {
    fconfigure $channel -translation binary
  }
  set text [read $channel]
  close $channel
  return $text
}

proc present {path} {
  return [expr {[file exists $path] && [file size $path] > 0}]
}

# every view present
set views {turmeric.gds turmeric.v turmeric.lef turmeric_ss.lib turmeric_ff.lib
  turmeric_ss_clocks.txt turmeric_ff_clocks.txt turmeric_ss.spef turmeric_ff.spef
  turmeric.sdc turmeric_shift.sdc}
foreach view $views {
  set path $folder/$view
  if {![file exists $path]} {
    fail "$view is missing"
  } elseif {[file size $path] == 0} {
    fail "$view is empty"
  } else {
    puts [format "%-24s %12d bytes" $view [file size $path]]
  }
}

# layout
# a GDS structure name is a STRNAME record (type 0x0606), and a reference to a
# structure an SNAME record (0x1206); the top cell is defined and never referenced
if {[present $folder/turmeric.gds]} {
  set gds [contents $folder/turmeric.gds binary]
  set name turmeric
  set length [expr {4 + [string length $name]}]
  set defined [string first [binary format Sa* $length "\x06\x06$name"] $gds]
  set referenced [string first [binary format Sa* $length "\x12\x06$name"] $gds]
  if {[string range $gds 2 3] ne "\x00\x02"} {
    fail "turmeric.gds does not start with a GDS header"
  } elseif {$defined < 0} {
    fail "turmeric.gds holds no cell turmeric"
  } elseif {$referenced >= 0} {
    fail "turmeric.gds places turmeric inside another cell, so it is not the top cell"
  } else {
    puts "turmeric.gds: top cell turmeric"
  }
  unset gds
}

# netlist ports and nets
set ports {}
set nets {}
if {[present $folder/turmeric.v]} {
  set inside 0
  foreach line [split [contents $folder/turmeric.v] "\n"] {
    if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
      set inside [expr {$module eq "turmeric"}]
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?\\?(\S+)\s*;} $line -> kind range msb lsb name]} continue
    if {$range eq ""} {
      set bits [list $name]
    } else {
      set bits {}
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
      }
    }
    # a scalar port is named in the header and the declaration, a wire in its declaration
    foreach bit $bits {
      dict set nets $bit [expr {$range ne "" ? 0 : $kind eq "wire" ? 1 : 2}]
      if {$kind ne "wire"} {
        dict set ports $bit $kind
      }
    }
  }

  # a net with one pin, or a port with none, has no wire, so no extraction can cover it
  set connections {}
  foreach token [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$.]*(?:\[\d+\])?} [contents $folder/turmeric.v]] {
    dict incr connections [string trimleft $token \\]
  }
  set open_nets {}
  dict for {net declared} $nets {
    set pins [expr {[dict exists $connections $net] ? [dict get $connections $net] - $declared : 0}]
    if {$pins < ([dict exists $ports $net] ? 1 : 2)} {
      lappend open_nets $net
    }
  }
  foreach net $open_nets {
    dict unset nets $net
  }
  puts "turmeric.v: [dict size $ports] ports, [dict size $nets] routed nets, [llength $open_nets] without a wire"
  if {![dict size $ports]} {
    fail "turmeric.v declares no ports"
  }
}

# one pin list against the netlist ports, by name and direction
proc compare_ports {view pins} {
  global ports
  if {![dict size $ports]} return
  foreach name [lsort [dict keys $ports]] {
    if {![dict exists $pins $name]} {
      fail "port $name of turmeric.v has no pin in $view"
    } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
      fail "port $name is [dict get $ports $name] in turmeric.v and [dict get $pins $name] in $view"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $ports $name]} {
      fail "pin $name of $view is no port of turmeric.v"
    }
  }
}

# abstract pins
# the netlist leaves out the supplies, so they are checked on their own
if {[present $folder/turmeric.lef]} {
  set lef_pins {}
  set supplies {}
  set pin ""
  foreach line [split [contents $folder/turmeric.lef] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
      set use ""
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> word]} {
      set direction [string tolower $word]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
      if {$use eq "SIGNAL"} {
        dict set lef_pins $pin $direction
      }
    } elseif {$pin ne "" && $use in {POWER GROUND} && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      dict lappend supplies $pin $layer
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  puts "turmeric.lef: [dict size $lef_pins] signal pins"
  compare_ports turmeric.lef $lef_pins
  foreach supply {VDD VSS} {
    if {![dict exists $supplies $supply]} {
      fail "turmeric.lef has no supply pin $supply"
    } elseif {"M9" ni [dict get $supplies $supply]} {
      fail "supply pin $supply of turmeric.lef has no shape on M9"
    }
  }
}

# timing model pins
foreach view {turmeric_ss.lib turmeric_ff.lib} {
  if {![present $folder/$view]} continue
  set lib_pins {}
  foreach {-> name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} [contents $folder/$view]] {
    dict set lib_pins $name $direction
  }

  # the model lists the supplies as inputs without capacitance, and the netlist has none
  foreach supply {VDD VSS} {
    dict unset lib_pins $supply
  }
  puts "$view: [dict size $lib_pins] pins"
  compare_ports $view $lib_pins
}

# parasitics of every net
# names in the SPEF escape every special character with a backslash
foreach view {turmeric_ss.spef turmeric_ff.spef} {
  if {![present $folder/$view] || ![dict size $nets]} continue
  set text [contents $folder/$view]
  set start [string first "\n*NAME_MAP" $text]
  set end [string first "\n*PORTS" $text]
  if {$end < 0} {
    set end [string first "\n*D_NET" $text]
  }
  set names {}
  if {$start >= 0 && $end > $start} {
    foreach line [split [string range $text $start $end] "\n"] {
      if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
        dict set names *$index $name
      }
    }
  }
  set covered {}
  set position 0
  while {[set position [string first "\n*D_NET " $text $position]] >= 0} {
    incr position 8
    regexp {^(\S+)} [string range $text $position [expr {$position + 600}]] -> name
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set covered [string map {\\ {}} $name] 1
  }
  unset text
  set missing {}
  foreach net [dict keys $nets] {
    if {![dict exists $covered $net]} {
      lappend missing $net
    }
  }
  puts "$view: [dict size $covered] nets with parasitics"
  if {[llength $missing]} {
    fail "$view has no parasitics for [llength $missing] nets of turmeric.v, first [lindex [lsort $missing] 0]"
  }
}

# constraints of both modes
foreach view {turmeric.sdc turmeric_shift.sdc} {
  if {![present $folder/$view]} continue
  set text [contents $folder/$view]
  foreach clock {core_clk fabric_clk} {
    if {![regexp "create_clock -name $clock " $text]} {
      fail "$view creates no clock $clock"
    }
  }
}

# operating point of each timing model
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

# the values and load index of one arc in a timing model, empty when it has none
proc arc {text pin related type table} {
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
    if {![regexp "$table\\(\[^)\]*\\)\\s*\\x7b(\[^\\x7d\]*)\\x7d" $group -> table_body]} continue
    set index {}
    regexp {index_1\("([^"]*)"\)} $table_body -> index
    regexp {values\("([^"]*)"\)} $table_body -> values
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  return {}
}

# an arc's value at one load, by linear interpolation in its table
proc at_load {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $index [expr {$i + 1}]]} break
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# the fast model must not carry the slow corner's clock-to-output
set samples {tx_out[0] core_clk}
if {[present $folder/turmeric_ss.lib] && [present $folder/turmeric_ff.lib]} {
  lassign $samples pin related
  set slow [arc [contents $folder/turmeric_ss.lib] $pin $related rising_edge cell_rise]
  set fast [arc [contents $folder/turmeric_ff.lib] $pin $related rising_edge cell_rise]
  if {![llength $slow] || ![llength $fast]} {
    fail "$pin has no clock-to-output arc in both timing models"
  } elseif {[lindex $slow 1 0] <= [lindex $fast 1 0]} {
    fail "$pin clock-to-output is [lindex $fast 1 0] ps at FF and only [lindex $slow 1 0] ps at SS, so the corners were mixed"
  }
}

# port arcs against the budgets
# the budgets count from the mean clock arrival at the registers, and the model
# counts from the clock pin, so the mean arrival of the same corner is added
# back; the models carry no on-chip variation, which the chip level applies
# every port with a budget
# the models hold the function mode only, so the test ports have no arcs
set budget_ports {}
if {[present $folder/turmeric.sdc]} {
  set text [contents $folder/turmeric.sdc]
  foreach clock {core_clk fabric_clk} {
    regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> period($clock)
    regexp "set_clock_uncertainty -setup (\[0-9.\]+) $clock" $text -> setup_margin($clock)
    regexp "set_clock_uncertainty -hold (\[0-9.\]+) $clock" $text -> hold_margin($clock)
  }
  foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction delay clock side port]} {
      if {[string match scan_* $port] || $port in {test_mode}} continue

      # an unused input (hburst, hprot, htrans[0]) has no arc either
      if {$port in $open_nets} continue
      set budget($port,$side) [list $direction $delay $clock]
      if {$port ni $budget_ports} {
        lappend budget_ports $port
      }
    } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
      set load($port) $value
    }
  }
  unset text
}
foreach {corner view} {ss turmeric_ss.lib ff turmeric_ff.lib} {
  set clocks $folder/turmeric_${corner}_clocks.txt
  if {![present $folder/$view] || ![present $clocks] || ![present $folder/turmeric.sdc]} continue
  array unset arrival
  array set arrival [contents $clocks]
  set text [contents $folder/$view]
  foreach port $budget_ports {
    if {![info exists budget($port,max)] || ![info exists budget($port,min)]} {
      fail "turmeric.sdc gives no input or output delay for $port"
      continue
    }
    lassign $budget($port,max) direction outside clock
    lassign $budget($port,min) -> outside_min
    if {![info exists arrival($clock)] || ![info exists period($clock)]} {
      fail "no period or mean arrival for $clock"
      continue
    }
    set mean $arrival($clock)

    # setup and clock-to-output at SS, hold at FF
    if {$direction eq "input"} {
      set type [expr {$corner eq "ss" ? "setup_rising" : "hold_rising"}]
      set values {}
      foreach table {rise_constraint fall_constraint} {
        lappend values [lindex [arc $text $port $clock $type $table] 1 0]
      }
    } else {
      set values {}
      foreach table {cell_rise cell_fall} {
        set found [arc $text $port $clock rising_edge $table]
        lappend values [expr {[llength $found] ? [at_load $found [expr {$corner eq "ss" && [info exists load($port)] ? $load($port) : 0}]] : ""}]
      }
    }
    if {"" in $values} {
      fail "$port has no arc from $clock in $view"
      continue
    }
    if {$corner eq "ss"} {
      set label "$port [expr {$direction eq "input" ? "setup" : "clock-to-output"}] at SS"
      set inside [expr {[tcl::mathfunc::max {*}$values] + ($direction eq "input" ? $mean : -$mean)}]
      set limit [expr {$period($clock) - $outside - $setup_margin($clock)}]
    } elseif {$direction eq "input"} {
      set label "$port hold at FF"
      set inside [expr {[tcl::mathfunc::max {*}$values] - $mean}]
      set limit [expr {$outside_min - $hold_margin($clock)}]
    } else {
      # an output may change no earlier than the hold margin after the mean arrival
      set label "$port clock-to-output at FF"
      set inside [expr {$mean - [tcl::mathfunc::min {*}$values]}]
      set limit [expr {$outside_min - $hold_margin($clock)}]
    }
    if {$inside > $limit} {
      fail "$label uses [format %.1f $inside] ps of [format %.1f $limit] ps"
    }
    set group "[regsub {\[\d+\]$} $port {}] [lrange $label 1 end]"
    if {![info exists worst($group)] || $inside - $limit > [lindex $worst($group) 0] - [lindex $worst($group) 1]} {
      set worst($group) [list $inside $limit $port]
    }
  }
}

# the worst port of each bus and check
foreach group [lsort [array names worst]] {
  lassign $worst($group) inside limit port
  puts [format "%-36s %-14s %8.1f ps inside, %8.1f ps allowed" $group $port $inside $limit]
}

if {[llength $failures]} {
  puts "check_handoff: [llength $failures] failures"
  exit 1
}
puts "check_handoff: pass"
