# port registers far from the mean clock arrival, for the routed repair
#
# The port budgets count from the mean clock arrival of all the registers,
# and the specification keeps port registers within 30 ps of it at every
# corner. A port register beyond the bar moves to another net of its own
# clock gate's subtree: a leaf or the parent of a leaf of that gate, or a net
# above its own leaf, up to the gate's output. Each candidate is judged by
# the arrival at its input pin nearest the register, plus a wire allowance
# for the new branch, since run 20 estimated a leaf by the mean of its loads
# and the register, whose new pin lay 26 um from the leaf buffer, gained
# 0.7 ps of a forecast 4.6 ps. A net whose pin there sees more than 40 ps of
# slew at SS takes the register only through a leaf buffer of its own, a
# copy of the net's tree buffer beside the register, whose delay counts as
# that of the fastest tree buffer in the block: run 22 hung the register directly on
# a leaf's parent net, whose nearest pin had 69 ps at SS, and the register's
# clock pin then had 82 ps at TT against sign-off's 60. Among the candidates
# that bring the register within the target, the one that shifts it least is
# taken, so that the register's own setup and hold paths move as little as
# possible; where none reaches the target, the register stays.
# Procedures from clock_procs.tcl are used.

# the clock pins of the registers on paths from a data input or to an output,
# on core_clk; scan_en and test_mode are held by case analysis in function
proc port_register_insts {block} {
  set core_clock_pins [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set core_clock_pins [get_full_name $pin] 1
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fabric_clk scan_en test_mode}} {
      lappend data_ports $port
    }
  }
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $data_ports -flat -endpoints_only] \
                 [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[dict exists $core_clock_pins [get_full_name [sta_pin [$inst findITerm CLK]]]]} {
      dict set port_registers [$inst getName] $inst
    }
  }
  return $port_registers
}

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# the arrival that a new pin at (x, y) on a net would see, as {arrival
# buffer}: that of the net's input pin nearest it plus the allowance for the
# wire between them, and where that pin's slew exceeds max_slew_ps, through a
# copy of the tree buffer nearest it, with buffer_ps added (buffer is then
# that tree buffer, else empty); empty where no input pin lies within reach
# or neither way serves
proc candidate_arrival {net x y reach wire_ps_per_um dbu skip max_slew_ps buffer_ps} {
  set nearest ""
  set nearest_distance 0
  set nearest_buffer ""
  set buffer_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
    if {[is_tree_buffer [$iterm getInst]] && ($nearest_buffer eq "" || $distance < $buffer_distance)} {
      set nearest_buffer [$iterm getInst]
      set buffer_distance $distance
    }
  }
  if {$nearest eq "" || $nearest_distance > $reach} {
    return ""
  }
  # a pin that the timer gives no arrival or slew is no candidate
  if {[catch {clock_arrival $nearest} arrival] || ![string is double -strict $arrival] ||
      [catch {get_property [sta_pin $nearest] slew_max} slew] || ![string is double -strict $slew]} {
    return ""
  }
  set estimate [expr {$arrival + $wire_ps_per_um * $nearest_distance / double($dbu)}]
  if {$slew <= $max_slew_ps} {
    return [list $estimate ""]
  }
  if {$nearest_buffer eq ""} {
    return ""
  }
  return [list [expr {$estimate + $buffer_ps}] $nearest_buffer]
}

# the delay of the fastest clock-tree buffer at SS, input to output, as the
# delay of a copy that drives a single register beside it
proc lightest_buffer_delay {block} {
  set lightest ""
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[catch {expr {[get_property [sta_pin $output] arrival_max_rise] -
                      [get_property [sta_pin [$inst findITerm A]] arrival_max_rise]}} delay]} {
      continue
    }
    if {$lightest eq "" || $delay < $lightest} {
      set lightest $delay
    }
  }
  if {$lightest eq ""} {
    error "eco: no clock-tree buffer delay could be read"
  }
  return $lightest
}

# moves the port registers beyond limit_ps of the mean and returns the nets
# whose pins changed
proc move_port_registers {block limit_ps target_ps reach_um wire_ps_per_um max_slew_ps} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set mean [mean_register_arrival]
  set port_registers [port_register_insts $block]
  set buffer_ps [lightest_buffer_delay $block]
  puts [format "eco: %d port registers, mean arrival %.1f ps at the slow corner, fastest tree buffer %.1f ps" \
    [dict size $port_registers] $mean $buffer_ps]

  set leaves_by_source [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![drives_flops $net]} {
      continue
    }
    set driver [tree_driver $net]
    if {$driver ne "" && [is_tree_buffer [$driver getInst]]} {
      dict lappend leaves_by_source [gating_source $net] $net
    }
  }

  set moved_pins {}
  set moves 0
  set worst_after 0.0
  dict for {name inst} $port_registers {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [clock_arrival $clock_pin]
    set error [expr {abs($arrival - $mean)}]
    if {$error <= $limit_ps} {
      continue
    }
    lassign [$inst getLocation] x y
    # the nets above the register's own leaf, and the leaves of its gate
    # with their parents
    set candidates [lrange [tree_ancestors $net ""] 1 end]
    set source [gating_source $net]
    if {[dict exists $leaves_by_source $source]} {
      foreach leaf [dict get $leaves_by_source $source] {
        lappend candidates $leaf [[[[tree_driver $leaf] getInst] findITerm A] getNet]
      }
    }
    set best ""
    set best_key ""
    foreach candidate [lsort -unique $candidates] {
      if {$candidate eq $net || $candidate eq "NULL"} {
        continue
      }
      set found [candidate_arrival $candidate $x $y $reach $wire_ps_per_um $dbu $inst $max_slew_ps $buffer_ps]
      if {$found eq ""} {
        continue
      }
      lassign $found estimate via
      set candidate_error [expr {abs($estimate - $mean)}]
      # within the target, the smallest shift; else the smallest error
      if {$candidate_error <= $target_ps} {
        set key [list 0 [expr {abs($estimate - $arrival)}]]
      } else {
        set key [list 1 $candidate_error]
      }
      if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0] ||
          ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $candidate
        set best_key $key
        set best_estimate $estimate
        set best_via $via
      }
    }
    # a move must bring the register within the target: on a CTS database
    # the nearest-the-mean fallback took a reset synchronizer from +28.5 to
    # -26.0 ps, a 54 ps shift of its own paths for 2.5 ps
    if {$best eq "" || [lindex $best_key 0] != 0} {
      puts [format "eco: port register %s at %+.1f ps of the mean stays: no net within %.0f um brings it within %.0f ps" \
        $name [expr {$arrival - $mean}] $reach_um $target_ps]
      set worst_after [expr {max($worst_after, $error)}]
      continue
    }
    set target $best
    if {$best_via ne ""} {
      # a leaf buffer of its own beside the register, fed from the net
      set buffer [odb::dbInst_create $block [$best_via getMaster] "port_clock_buffer_$moves"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set target [odb::dbNet_create $block "port_clock_$moves"]
      $target setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $target
    }
    puts [format "eco: port register %s at %+.1f ps of the mean moves from %s to %s%s, estimated %+.1f" \
      $name [expr {$arrival - $mean}] [$net getName] [$best getName] \
      [expr {$best_via eq "" ? "" : " through a copy of [$best_via getName]"}] [expr {$best_estimate - $mean}]]
    lappend moved_pins $net $best $target
    $clock_pin disconnect
    $clock_pin connect $target
    incr moves
    set worst_after [expr {max($worst_after, abs($best_estimate - $mean))}]
  }
  puts [format "eco: %d port registers moved; worst estimated of those beyond %.0f ps now %.1f ps" \
    $moves $limit_ps $worst_after]
  return $moved_pins
}
