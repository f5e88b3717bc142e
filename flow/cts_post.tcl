# orfs sources hooks inside a procedure
global memory_clock_pins
source $::env(TURMERIC_HOME)/flow/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops on branch nets
# the tree builder leaves a few flops on a net that also drives many leaf
# buffers, and such a net spans the whole branch: in the closing run two of
# them saw 120 ps of clock slew at TT once routed (60 ps allowed). Each moves
# to the leaf net of the nearest leaf buffer on its branch.
set moved_flops 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [is_tree_buffer $load]} {
      set output [$load findITerm Y]
      if {[$output getNet] ne "NULL" && [drives_flops [$output getNet]]} {
        lappend buffers $load
      }
    }
  }
  if {[llength $buffers] < 4} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  incr moved_flops
}
puts "cts_post: $moved_flops flops moved from branch nets to their nearest leaf"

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

# port registers are placed on the tree with the clock wire that tracks
# sign-off's extraction, and the rest of the stage keeps the M5 estimate
port_wire_rc
source $::env(TURMERIC_HOME)/flow/cts_ports.tcl
source $::env(TURMERIC_HOME)/flow/port_leaves.tcl
flow_wire_rc

# scan chains in tree order, and the long scan wires that this leaves buffered
source $::env(TURMERIC_HOME)/flow/scan_order.tcl
estimate_parasitics -placement
repair_design_helper

# the port budgets count from the mean arrival, which the moves above changed
source $::env(TURMERIC_SDC)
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
