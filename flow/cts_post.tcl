# orfs sources hooks inside a procedure
global memory_clock_pins

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# clock buffers and inverters below a net, down to the flops and clock gates
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set below {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      }
    }
    if {[drives_flops $current]} {
      lappend leaves $current
    }
    lappend pending {*}$below
  }
  return $leaves
}

# the nets above a buffer's input, nearest first, up to the net of the tree's root
proc tree_ancestors {net root} {
  set chain [list $net]
  while {$net ne $root} {
    set driver [tree_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

# where a net's driver sits, inside the core for a port
proc driver_location {net} {
  set driver [tree_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock gate or port net that a clock net hangs from, through buffers
proc gating_source {net} {
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# database names keep their escapes, and the pin name gets its own
proc sta_pin {iterm} {
  set pin [string map {[ {\[} ] {\]}} [[$iterm getMTerm] getName]]
  return [get_pins "[[$iterm getInst] getName]/$pin"]
}

# worst hold and setup slack at a macro's data pins, clock pins left out
proc memory_slacks {inst} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[string match *clk* [get_property $pin lib_pin_name]] || [llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lockup latches
# each latch joins the leaf net of the flop that launches into it and sits
# beside that flop, like any other sink of that leaf
set latches 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set flop ""
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      set flop [$driver getInst]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$flop eq ""} {
    error "cts_post: no launching flop in front of [$inst getName]"
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  incr latches
}
puts "cts_post: $latches lockup latches on the leaf nets of their launching flops"

# port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the tree exists
set ::clock_tree_built 1
source $::env(TURMERIC_SDC)

# memory clocks
# each memory gets a clock buffer of its own beside its clock pins. The
# fakeram views ask 50 ps of hold on every input, and the gated branches that
# launch most write data arrive ahead of the register tree's leaves, so the
# buffer is tried on the parent of the nearest register leaf and on the eight
# nearest ungated tree nets driven within 50 um of the pins (a longer stub
# slows the trunk for every register below it). The net kept is the one that
# leaves most in hand of 15 ps of hold and 60 ps of setup, which routing and
# the macros' derate take up; an earlier clock gives the read side what the
# write side's setup loses
set memories [dict create]
foreach {iterm net_name} $memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
  dict set roots [[$iterm getInst] getName] $net_name
}

set hold_target 15.0
set setup_reserve 60.0
set reach [expr {50 * $dbu}]

# ungated nets of the tree: the register tree and the branches that feed the
# clock gates, whose leaves arrive well ahead of the registers behind the gates
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "" || ![is_tree_buffer [$driver getInst]] || [string match memory_clock* [$net getName]]} {
    continue
  }
  if {[$block findNet [gating_source $net]] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set pending {}
set index 0
dict for {name iterms} $memories {
  set inst [$block findInst $name]
  set root [$block findNet [dict get $roots $name]]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best_distance -1
  foreach leaf [tree_leaves $root] {
    set driver [tree_driver $leaf]
    if {$driver eq "" || $leaf eq $root} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set nearest [$driver getInst]
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts_post: no flop leaf below [$root getName] for $name"
  }

  # just outside the macro edge that holds its pins
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - 5 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 5 * $dbu}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "memory_clock_buffer_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set parents [list [[$nearest findITerm A] getNet]]
  set nearby {}
  foreach net $trunk_nets {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance <= $reach && $net ni $parents} {
      lappend nearby [list $net $distance]
    }
  }
  foreach entry [lrange [lsort -integer -index 1 $nearby] 0 7] {
    lappend parents [lindex $entry 0]
  }
  dict set candidates $name $parents
  dict set buffers $name $buffer
  dict set chosen $name {}
  lappend pending $name
  incr index
}

# every memory climbs one level a round, so that one timing update serves all
set level 0
while {[llength $pending] > 0} {
  incr level
  set trying {}
  foreach name $pending {
    set parents [dict get $candidates $name]
    if {$level > [llength $parents]} {
      continue
    }
    set buffer [dict get $buffers $name]
    set parent [lindex $parents [expr {$level - 1}]]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $parent
    lappend trying $name
  }
  if {[llength $trying] == 0} {
    break
  }
  estimate_parasitics -placement
  set pending {}
  foreach name $trying {
    set parent [lindex [dict get $candidates $name] [expr {$level - 1}]]
    lassign [memory_slacks [$block findInst $name]] hold setup
    puts [format "cts_post: %s candidate %d (%s) hold %.1f ps setup %.1f ps" $name $level [$parent getName] $hold $setup]
    set score [expr {min($hold - $hold_target, $setup - $setup_reserve)}]
    set previous [dict get $chosen $name]
    if {$previous eq "" || $score > [lindex $previous 4]} {
      dict set chosen $name [list $parent $level $setup $hold $score]
      set previous [dict get $chosen $name]
    }
    lappend pending $name
  }
}

dict for {name choice} $chosen {
  lassign $choice parent level setup hold
  set buffer [dict get $buffers $name]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $parent
  puts [format "cts_post: %s clocked by %s from %s (candidate %d), hold %.1f ps, setup %.1f ps" \
    $name [$buffer getName] [$parent getName] $level $hold $setup]
}
global_connect
estimate_parasitics -placement

# port registers
# the port budgets count from the mean arrival, and registers at the ports
# are to lie within 30 ps of it; their spread is printed for each clock
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# flops within a few cells of a net, forward through data pins or backward
# to the drivers
proc flops_near {net direction limit} {
  set found {}
  set pending [list $net 0]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current depth]
    if {[dict exists $seen [$current getName]] || $depth > $limit} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            lappend found $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$depth + 1}]
          }
        }
      }
      if {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {[is_flop $inst]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $found
}

set port_flops [dict create]
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" ||
      $port_name in {core_clk fabric_clk scan_en test_mode} || [regexp {^scan_(in|out)} $port_name]} {
    continue
  }
  # a reset pin also reaches every register through the synchronizer bypass,
  # which function holds off, so only its synchronizer stages count
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  set limit [expr {[string match *_rst_n $port_name] ? 3 : 12}]
  foreach inst [flops_near [$bterm getNet] $direction $limit] {
    dict set port_flops [$inst getName] $inst
  }
}

proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

set arrivals [dict create]
dict for {name inst} $port_flops {
  set clock_pin [$inst findITerm CLK]
  set port [gating_source [$clock_pin getNet]]
  while {[$block findNet $port] eq "NULL"} {
    set port [gating_source [[[$block findInst $port] findITerm CLK] getNet]]
  }
  dict lappend arrivals $port [list $inst [clock_arrival $clock_pin]]
}

dict for {port entries} $arrivals {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $entries]}]
  set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $entries {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0]
  puts [format "cts_post: %d port registers on %s, mean arrival %.1f ps, farthest %s at %.1f ps from it" \
    [llength $entries] $port $mean [[lindex $worst 0] getName] [lindex $worst 1]]
}
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
