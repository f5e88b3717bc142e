# orfs sources hooks inside a procedure
global scan_block

set scan_block [ord::get_db_block]
set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# buffers and inverters that repair adds do not count as logic levels
proc levels_of {inst} {
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? 0 : 1}]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flops and ports within a few gates before a pin
proc fanin {iterm depth} {
  set found {}
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} {
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend found [$bterm getName]
    }
    return $found
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  set depth [expr {$depth - [levels_of $inst]}]
  if {$depth < 0} {
    return {}
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[fanin $input $depth]
    }
  }
  return [lsort -unique $found]
}

# flops within a few gates after a net
proc fanout {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth - [levels_of $inst] >= 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[fanout [$output getNet] [expr {$depth - [levels_of $inst]}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# scan flops and their clock domains
set flops {}
set domain {}
foreach inst [$scan_block getInsts] {
  if {![is_flop $inst]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {core_clk fabric_clk}} {
    utl::error FLW 20 "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# a flop fed from the other clock or a reset pin is followed in its chain by its
# only load, so no chain ends on a synchronizer's first stage and that stage
# drives nothing but its second stage
set followers {}
set followed {}
foreach inst $flops {
  set sources [fanin [$inst findITerm D] 1]
  set crossing 0
  foreach source $sources {
    if {$source in {core_rst_n fabric_rst_n}} {
      set crossing 1
    } elseif {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      set crossing 1
    }
  }
  if {!$crossing} continue
  set loads [fanout [[$inst findITerm QN] getNet] 1]
  if {[llength $loads] != 1} continue
  set second [lindex $loads 0]
  if {$second ne $inst && ![dict exists $followed $second] && [dict get $domain $second] eq [dict get $domain $inst]} {
    dict set followers $inst $second
    dict set followed $second $inst
  }
}
puts "scan_stitch: [dict size $followers] synchronizer first stages kept ahead of their second stage"

# placement units, ordered west to east in equal bands
set units {}
foreach inst $flops {
  if {[dict exists $followed $inst]} continue
  set members [list $inst]
  while {[dict exists $followers [lindex $members end]]} {
    lappend members [dict get $followers [lindex $members end]]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y [dict get $domain $inst] $members]
}
set units [lsort -integer -index 0 $units]
set per_chain [expr {double([llength $flops]) / $chain_count}]

set total 0
set bands [lrepeat $chain_count {}]
foreach unit $units {
  set chain_index [expr {min($chain_count - 1, int($total / $per_chain))}]
  lset bands $chain_index [concat [lindex $bands $chain_index] [list $unit]]
  incr total [llength [lindex $unit 3]]
}

proc port_net {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global scan_block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# stitching, fabric flops ahead of core flops in a band, with a lockup latch
# on the launching clock where a chain passes from one to the other
set lockups 0
set lengths {}
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
  set ordered {}
  foreach clock {fabric_clk core_clk} {
    set part {}
    foreach unit [lindex $bands $chain_index] {
      if {[lindex $unit 2] eq $clock} {
        lappend part $unit
      }
    }
    lappend ordered {*}[lsort -integer -index 1 $part]
  }

  # the port buffers were placed before the chains existed, so scan_in gets its own
  set buffer [odb::dbInst_create $scan_block $buffer_master "scan_in_buffer_$chain_index"]
  [$buffer findITerm A] connect [port_net "scan_in\[$chain_index\]"]
  set previous [output_net $buffer Y]
  set pin_box [[lindex [[$scan_block findBTerm "scan_in\[$chain_index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$scan_block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set previous_clock ""
  set previous_inst ""
  set length 0
  foreach unit $ordered {
    foreach inst [lindex $unit 3] {
      set clock [dict get $domain $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $scan_block $lockup_master "scan_lockup_$chain_index"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set previous [output_net $latch Q]
        incr lockups
      }
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $inst QN]
      set previous_clock $clock
      set previous_inst $inst
      incr length
    }
  }
  lappend lengths $length

  # the scan output was tied low in the netlist; drive it from the chain instead
  set out_net [port_net "scan_out\[$chain_index\]"]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set bterm [$scan_block findBTerm "scan_out\[$chain_index\]"]
    set tie_net $out_net
    $bterm disconnect
    $bterm connect $previous
  }
  set tie [driver_of $tie_net]
  if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}
global_connect
puts "scan_stitch: [llength $flops] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
