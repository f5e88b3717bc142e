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

# each memory gets a clock buffer of its own beside its clock pins, driven
# from the parent of the nearest leaf buffer that clocks flops, so that the
# macro is clocked as a sibling of that leaf rather than with the clock gates
# or the balancing delay buffers, and no leaf net runs into a macro column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories [dict create]
foreach {iterm net_name} $memory_clock_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
  dict set roots [[$iterm getInst] getName] $net_name
}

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
  set parent [[$nearest findITerm A] getNet]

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
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "cts_post: $name clocked by memory_clock_buffer_$index from [$parent getName]"
  incr index
}
global_connect

# port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the tree exists
set ::clock_tree_built 1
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
