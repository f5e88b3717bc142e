# scan order from the built tree
# The chains were stitched at placement, before the tree existed, and most
# neighbouring flops sat on different leaves: a flop's QN drives the next SI
# directly, so every step onto a later leaf missed hold and took a buffer. The
# chains are stitched again here in the tree's own order: leaf by leaf, the
# subtrees of each net by falling early arrival, and the flops of a leaf by
# falling arrival, so that consecutive flops share a leaf or a nearby branch and
# the capturing flop is rarely clocked after the launching one.
# expects: block, and the procedures of clock_procs.tcl and scan_procs.tcl
source $::env(TURMERIC_HOME)/flow/scan_procs.tcl

set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc early_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_min_rise]
}

# old chains
# every SI is cut loose, the old lockup latches go, and buffers that then
# drive nothing are removed
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
    dict set domain $inst [clock_port [$inst findITerm CLK]]
  }
}
set before 0.0
foreach inst $flops {
  set scan_input [$inst findITerm SI]
  set driver [driver_of [$scan_input getNet]]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x1 y1
    lassign [$inst getLocation] x2 y2
    set before [expr {$before + abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  $scan_input disconnect
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
# a port buffer is kept only where it drives the port alone. Repair may have
# shared the old chain's last net with logic, and that net keeps the port's
# name: it is renamed, since the netlist would otherwise join the logic to
# the port again
set scan_outputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set sink [[$driver getInst] findITerm A]
    $sink disconnect
  } else {
    # the port gets a buffer of its own, as buffer_ports gave it, so that
    # the port is driven by a buffer and its net keeps the port's name
    $bterm disconnect
    if {[$net getName] eq [$bterm getName]} {
      $net rename "scan_out_${index}_logic"
    }
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
    [$port_buffer findITerm Y] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $port_buffer setLocation [$box xMin] [$box yMin]
    $port_buffer setPlacementStatus PLACED
    set sink [$port_buffer findITerm A]
  }
  lappend scan_outputs $sink
}
set removed 0
set pending 1
while {$pending} {
  set pending 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set pending 1
    }
  }
}
puts "scan_order: $removed buffers left without load by the old chains removed"

# order of the tree
estimate_parasitics -placement
set followers [synchronizer_followers $flops $domain]
set followed {}
dict for {first second} $followers {
  dict set followed $second $first
}

# the flops below a clock net in tree order, with their mean early arrival
proc tree_order {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst]} {
      lappend flops [list $inst [early_arrival $iterm]]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {![is_flop $inst] && $output ne "NULL"} {
      lassign [tree_order $output] below mean
      if {[llength $below] > 0} {
        lappend children [list $below $mean]
      }
    }
  }
  set ordered {}
  set sum 0.0
  foreach entry [lsort -real -decreasing -index 1 $flops] {
    lappend ordered [lindex $entry 0]
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  foreach child [lsort -real -decreasing -index 1 $children] {
    lassign $child below mean
    lappend ordered {*}$below
    set sum [expr {$sum + $mean * [llength $below]}]
  }
  if {[llength $ordered] == 0} {
    return [list {} 0.0]
  }
  return [list $ordered [expr {$sum / [llength $ordered]}]]
}

# fabric flops lead, so only one chain changes clock
set sequence {}
foreach port {fabric_clk core_clk} {
  lappend sequence {*}[lindex [tree_order [[$block findBTerm $port] getNet]] 0]
}
if {[llength $sequence] != [llength $flops]} {
  utl::error FLW 30 "scan_order.tcl: the tree reaches [llength $sequence] of [llength $flops] flops"
}

# a synchronizer's second stage follows its first stage wherever it sits
set units {}
foreach inst $sequence {
  if {[dict exists $followed $inst]} continue
  set members [list $inst]
  while {[dict exists $followers [lindex $members end]]} {
    lappend members [dict get $followers [lindex $members end]]
  }
  lappend units $members
}

# chains cut from the sequence at unit boundaries, in equal lengths
set per_chain [expr {double([llength $flops]) / $chain_count}]
set chains [lrepeat $chain_count {}]
set total 0
foreach unit $units {
  set index [expr {min($chain_count - 1, int(($total + [llength $unit] / 2.0) / $per_chain))}]
  lset chains $index [concat [lindex $chains $index] $unit]
  incr total [llength $unit]
}

# chain ends
# a chain's first flop captures from a scan_in port and its last one launches
# to a scan_out port, so sign-off counts both as port registers in every mode,
# while the tree order leaves whatever flop falls at a cut there (in run 28 a
# sub-decoder flop 36.7 ps after the mean at SS). The ends are judged with
# the port registers' clock wire, against each clock's mean at SS and FF
port_wire_rc
set means [dict create]
foreach inst $flops {
  set pin [sta_pin [$inst findITerm CLK]]
  dict lappend means [dict get $domain $inst] \
    [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
dict for {clock values} $means {
  set slow [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
  set fast [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / [llength $values]}]
  dict set means $clock [list $slow $fast]
}
proc end_offset {inst means domain} {
  set pin [sta_pin [$inst findITerm CLK]]
  lassign [dict get $means [dict get $domain $inst]] slow fast
  return [expr {max(abs([get_property $pin arrival_max_rise] - $slow), abs([get_property $pin arrival_min_rise] - $fast))}]
}
set paired [dict create]
dict for {first second} $followers {
  dict set paired $first 1
  dict set paired $second 1
}
# a chain covers one part of the tree, which may all lie away from the mean,
# so the ends come from every chain: of the flops of the end's clock within
# 3 ps at both corners, outside synchronizer pairs, the nearest to where the
# chain's end stands
set near {}
foreach inst $flops {
  if {[dict exists $paired $inst]} continue
  set offset [end_offset $inst $means $domain]
  if {$offset <= 3.0} {
    lappend near [list $inst $offset]
  }
}
set taken [dict create]
set worst_end 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  foreach end {tail head} {
    set chain [lindex $chains $index]
    set reference [expr {$end eq "tail" ? [lindex $chain end] : [lindex $chain 0]}]
    lassign [$reference getLocation] rx ry
    set best ""
    set best_distance 0
    foreach entry $near {
      lassign $entry inst offset
      if {[dict exists $taken $inst] || [dict get $domain $inst] ne [dict get $domain $reference]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_offset $offset
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 32 "scan_order.tcl: no flop within 3 ps of the mean for the $end of chain $index"
    }
    dict set taken $best 1
    for {set other 0} {$other < $chain_count} {incr other} {
      set at [lsearch -exact [lindex $chains $other] $best]
      if {$at >= 0} {
        lset chains $other [lreplace [lindex $chains $other] $at $at]
        break
      }
    }
    set chain [lindex $chains $index]
    if {$end eq "tail"} {
      lappend chain $best
    } else {
      set chain [linsert $chain 0 $best]
    }
    lset chains $index $chain
    set worst_end [expr {max($worst_end, $best_offset)}]
  }
}
puts [format "scan_order: chain ends within %.1f ps of their clock's mean at SS and FF" $worst_end]
flow_wire_rc

# chains take the scan ports from west to east by their first flop
set starts {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [[lindex $chains $index 0] getLocation] x y
  lappend starts [list $index $x]
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list $index [$box xMin]]
}
set port_of [dict create]
foreach start [lsort -integer -index 1 $starts] port [lsort -integer -index 1 $ports] {
  dict set port_of [lindex $start 0] [lindex $port 0]
}

# stitching
set after 0.0
set long_step [expr {20 * $dbu}]
set step_buffers 0
set lockups 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [dict get $port_of $index]
  set buffer [$block findInst "scan_in_buffer_$port"]
  if {$buffer eq "NULL"} {
    utl::error FLW 31 "scan_order.tcl: no scan_in_buffer_$port"
  }
  set previous [[$buffer findITerm Y] getNet]
  set previous_inst ""
  foreach inst [lindex $chains $index] {
    if {$previous_inst ne "" && [dict get $domain $inst] ne [dict get $domain $previous_inst]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$port"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q]
      incr lockups
    }
    # a step between subtrees can be long, and a flop's QN often also
    # drives a critical path, so a buffer beside the launching flop takes
    # the wire
    if {$previous_inst ne ""} {
      lassign [$previous_inst getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      set step [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      set after [expr {$after + $step}]
      if {$step > $long_step} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_step_buffer_$step_buffers"]
        [$buffer findITerm A] connect $previous
        $buffer setLocation $x1 $y1
        $buffer setPlacementStatus PLACED
        set previous [output_net $buffer Y]
        incr step_buffers
      }
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_inst $inst
  }
  [lindex $scan_outputs $port] connect $previous
  lappend lengths [llength [lindex $chains $index]]
}
global_connect
puts [format "scan_order: %d flops in %d chains of %d to %d, %d lockup latches, %d buffers on steps over 20 um, scan wire %.0f um before and %.0f um after (flop to flop)" \
  [llength $flops] $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups $step_buffers \
  [expr {$before / $dbu}] [expr {$after / $dbu}]]
