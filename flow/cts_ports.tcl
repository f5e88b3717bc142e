# port registers
# the port budgets count from the mean arrival of the clock's registers, and the
# registers at the ports are to lie within 30 ps of it (specification, clocking
# section). The tree builder balances the ungated register tree against the
# gated branches with a chain of delay buffers ahead of it, and the registers
# at the die's edges (the pass-through banks, the reset synchronizers) come out
# 40 to 80 ps late. Step by step, the latest port leaf loses the lowest delay
# buffer on its path, or, with none left, its leaf buffer climbs one level; a
# step is kept only if the port registers' squared excess beyond 8 ps of the
# mean shrinks, no port leaf is taken more than 8 ps ahead of the mean, and
# no clock net's slew passes 45 ps at the slow corner. A gate move that
# brought one leaf from +21 ps to about -4 ps and the gate's 88 other port
# registers to -15 to -20 ps passed a plain sum beyond 15 ps (run 31) and
# the squared sum alone (run 32). Buffers left without a load are removed.
# expects: block, and the procedures of clock_procs.tcl

# the port net that a flop's clock comes from, through buffers and gates
proc clock_root {inst} {
  set block [ord::get_db_block]
  set root [gating_source [[$inst findITerm CLK] getNet]]
  while {[$block findNet $root] eq "NULL"} {
    set root [gating_source [[[$block findInst $root] findITerm CLK] getNet]]
  }
  return $root
}

# mean clock arrival of every flop, by root
proc clock_means {flop_roots} {
  set sums [dict create]
  dict for {name entry} $flop_roots {
    lassign $entry inst root
    dict incr counts $root
    set arrival [clock_arrival [$inst findITerm CLK]]
    if {[dict exists $sums $root]} {
      dict set sums $root [expr {[dict get $sums $root] + $arrival}]
    } else {
      dict set sums $root $arrival
    }
  }
  set means [dict create]
  dict for {root sum} $sums {
    dict set means $root [expr {$sum / [dict get $counts $root]}]
  }
  return $means
}

# worst slow-corner slew on a net's pins
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [sta_pin $iterm] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# a buffer net with no load left loses its driver, and so on up the branch
proc prune_branch {net} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return $removed
    }
    set driver [tree_driver $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
      return $removed
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}

set late_limit 15.0
set slew_limit 45.0
set max_steps 40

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

set flop_roots [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict set flop_roots [$inst getName] [list $inst [clock_root $inst]]
  }
}

# the tree cells above a leaf net, nearest first, through buffers and clock gates
proc path_cells {net} {
  set cells {}
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      return $cells
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[is_tree_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $cells
    }
  }
}

# the clock input pin of a tree cell
proc clock_input {inst} {
  if {[is_tree_buffer $inst]} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

# port leaves with their offsets, and the squared excess beyond 8 ps over all port registers
proc port_state {leaves flop_roots} {
  set means [clock_means $flop_roots]
  set penalty 0.0
  set offsets [dict create]
  dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts {
      set root [lindex [dict get $flop_roots [$inst getName]] 1]
      set offset [expr {[clock_arrival [$inst findITerm CLK]] - [dict get $means $root]}]
      set sum [expr {$sum + $offset}]
      set penalty [expr {$penalty + max(0.0, abs($offset) - 8.0) ** 2}]
    }
    dict set offsets $leaf [expr {$sum / [llength $insts]}]
  }
  return [list $penalty $offsets $means]
}

set leaves [dict create]
dict for {name inst} $port_flops {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}

estimate_parasitics -placement
lassign [port_state $leaves $flop_roots] penalty offsets means
dict for {root mean} $means {
  puts [format "cts_ports: mean arrival on %s %.1f ps" $root $mean]
}
puts [format "cts_ports: %d port leaves, squared excess beyond 8 ps %.0f ps2 in all" [dict size $leaves] $penalty]

set tried [dict create]
set unloaded {}
set kept 0
for {set step 0} {$step < $max_steps} {incr step} {
  # the latest leaf that still has a move left
  set move ""
  foreach entry [lsort -real -decreasing -index 1 [lmap {leaf offset} $offsets {list $leaf $offset}]] {
    lassign $entry leaf offset
    if {$offset <= $late_limit} {
      break
    }
    set cells [path_cells [$block findNet $leaf]]
    # the lowest delay buffer with this one load, else the leaf buffer itself
    set candidates {}
    for {set i 1} {$i < [llength $cells]} {incr i} {
      set driver [lindex $cells $i]
      if {[string match delaybuf_* [$driver getName]] && [is_tree_buffer $driver]} {
        lappend candidates [lindex $cells [expr {$i - 1}]]
      }
    }
    if {[llength $cells] >= 2 && [is_tree_buffer [lindex $cells 1]]} {
      lappend candidates [lindex $cells 0]
    }
    foreach cell $candidates {
      if {![dict exists $tried [$cell getName]]} {
        set move $cell
        break
      }
    }
    if {$move ne ""} {
      break
    }
  }
  if {$move eq ""} {
    break
  }
  dict set tried [$move getName] 1
  set input [clock_input $move]
  set from [$input getNet]
  set above [tree_driver $from]
  set to [[[$above getInst] findITerm A] getNet]
  $input disconnect
  $input connect $to
  estimate_parasitics -placement
  lassign [port_state $leaves $flop_roots] new_penalty new_offsets new_means
  set slew [net_slew $to]
  set verdict kept
  # every step makes registers earlier, and nothing brings them back later,
  # so no step may take a port leaf more than 8 ps ahead of the mean, or
  # further ahead if it already was
  set overshoot 0
  dict for {port_leaf new_offset} $new_offsets {
    if {$new_offset < -8.0 && $new_offset < [dict get $offsets $port_leaf] - 0.5} {
      set overshoot 1
    }
  }
  if {$slew > $slew_limit || $new_penalty >= $penalty || $overshoot} {
    $input disconnect
    $input connect $from
    set verdict undone
  } else {
    set penalty $new_penalty
    set offsets $new_offsets
    lappend unloaded [$from getName]
    incr kept
  }
  puts [format "cts_ports: %s (under %s, %.1f ps late) moved from %s to %s: slew %.1f ps, excess %.0f ps2, %s" \
    [$move getName] $leaf $offset [$from getName] [$to getName] $slew $new_penalty $verdict]
}

set removed 0
foreach name $unloaded {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [prune_branch $net]
  }
}
puts "cts_ports: $kept moves kept, $removed buffers left without load removed"
estimate_parasitics -placement

# the spread that is left, against the mean of all the clock's registers
set means [clock_means $flop_roots]
set arrivals [dict create]
dict for {name inst} $port_flops {
  set clock_pin [$inst findITerm CLK]
  dict lappend arrivals [clock_root $inst] [list $inst [clock_arrival $clock_pin]]
}
dict for {root entries} $arrivals {
  set mean [dict get $means $root]
  set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $entries {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0]
  set over 0
  foreach entry $entries {
    if {abs([lindex $entry 1] - $mean) > 30.0} {
      incr over
    }
  }
  puts [format "cts_ports: %d port registers on %s, mean arrival of its registers %.1f ps, farthest %s at %.1f ps from it, %d over 30 ps" \
    [llength $entries] $root $mean [[lindex $worst 0] getName] [lindex $worst 1] $over]
}
