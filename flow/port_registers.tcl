# port registers far from the mean clock arrival, for the routed repair
#
# The port budgets count from the mean clock arrival of all the registers,
# and the specification keeps port registers within 30 ps of it at every
# corner. A port register beyond the bar moves to another net of its own
# clock gate's subtree: a leaf or the parent of a leaf of that gate, or a net
# above its own leaf, up to the gate's output. A candidate whose input pin
# nearest the register sees at most 40 ps of slew at SS takes the register
# directly, and is judged by the arrival at that pin, plus a wire allowance
# of 0.15 ps a micron for the new branch, since run 20 estimated a leaf by
# the mean of its loads and the register, whose new pin lay 26 um from the
# leaf buffer, gained 0.7 ps of a forecast 4.6 ps. A net with more slew there
# takes the register only through a leaf buffer of its own: run 22 hung the
# register directly on a leaf's parent net, whose nearest pin had 69 ps at
# SS, and the register's clock pin then had 82 ps at TT against sign-off's
# 60. That copy of the net's tree buffer stands beside the net's driver,
# where the edge is sharpest, and is timed there with its real input slew
# and the capacitance of its wire to the register (0.17 fF a micron, the
# platform's M5 figure that the tree is built with), plus the same wire
# allowance: run 23 put the copy beside the register, at the far end of a
# parent net with 77 ps of slew at SS, and counted the fastest tree
# buffer's 23.2 ps for it; it took 39 ps there, and the register came out
# at +32.7 ps of the mean against a forecast +17.0. The register's own clock
# pin capacitance, under 1 fF, is left out of the trial load (about 0.6 ps
# at SS). Among the candidates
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

# the arrival at the output of a trial copy of a tree buffer beside (x, y),
# fed from net, with load_ff on its own net for the wire to the register, as
# {arrival slew} at the slow corner; the trial cell and net are destroyed
# again. The copy's input pin, new on a net with extracted parasitics, is
# timed with the arrival and slew at the net's driver, which is where the
# copy stands, so that the timer reads the copy's delay at its real input
# slew and load
proc copy_arrival {block net master x y load_ff} {
  set trial [odb::dbInst_create $block $master port_clock_trial]
  $trial setLocation $x $y
  $trial setPlacementStatus PLACED
  set trial_net [odb::dbNet_create $block port_clock_trial_net]
  $trial_net setSigType CLOCK
  [$trial findITerm A] connect $net
  [$trial findITerm Y] connect $trial_net
  set_load $load_ff [get_nets port_clock_trial_net]
  set output [sta_pin [$trial findITerm Y]]
  set failed [catch {list [get_property $output arrival_max_rise] [get_property $output slew_max]} found]
  [$trial findITerm A] disconnect
  [$trial findITerm Y] disconnect
  odb::dbInst_destroy $trial
  odb::dbNet_destroy $trial_net
  if {$failed || ![string is double -strict [lindex $found 0]] || ![string is double -strict [lindex $found 1]]} {
    return ""
  }
  return $found
}

# the arrival that a register at (x, y) would see on a net, as {arrival
# master location}: hung on the net directly, that of the net's input pin
# nearest it plus the allowance for the wire between them, where that pin
# lies within reach and its slew is at most max_slew_ps; else through a copy
# of the net's tree buffer beside the net's driver, where the net's edge is
# sharpest, within copy_reach of the register: the copy's arrival, timed with
# its input slew and the capacitance of the wire to the register, plus the
# wire's allowance, where the copy's output slew is at most max_slew_ps
# (master and location are then the copy's, else empty); empty where
# neither way serves
proc candidate_arrival {block net x y reach copy_reach wire_ps_per_um wire_ff_per_um dbu skip max_slew_ps} {
  set nearest ""
  set nearest_distance 0
  set buffer ""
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
    if {$buffer eq "" && [is_tree_buffer [$iterm getInst]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$nearest eq ""} {
    return ""
  }
  # a pin that the timer gives no arrival or slew is no candidate
  if {[catch {clock_arrival $nearest} arrival] || ![string is double -strict $arrival] ||
      [catch {get_property [sta_pin $nearest] slew_max} slew] || ![string is double -strict $slew]} {
    return ""
  }
  if {$slew <= $max_slew_ps} {
    if {$nearest_distance > $reach} {
      return ""
    }
    return [list [expr {$arrival + $wire_ps_per_um * $nearest_distance / double($dbu)}] "" ""]
  }
  set driver [tree_driver $net]
  if {$buffer eq "" || $driver eq "" || ![is_tree_buffer [$driver getInst]]} {
    return ""
  }
  lassign [[$driver getInst] getLocation] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$distance > $copy_reach} {
    return ""
  }
  set wire_um [expr {$distance / double($dbu)}]
  set found [copy_arrival $block $net [$buffer getMaster] $dx $dy [expr {$wire_ff_per_um * $wire_um}]]
  if {$found eq ""} {
    return ""
  }
  lassign $found copy_arrival copy_slew
  if {$copy_slew > $max_slew_ps} {
    return ""
  }
  return [list [expr {$copy_arrival + $wire_ps_per_um * $wire_um}] [$buffer getMaster] [list $dx $dy]]
}

# moves the port registers beyond limit_ps of the mean and returns the nets
# whose pins changed
proc move_port_registers {block limit_ps target_ps reach_um copy_reach_um wire_ps_per_um wire_ff_per_um max_slew_ps} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set copy_reach [expr {$copy_reach_um * $dbu}]
  set mean [mean_register_arrival]
  set port_registers [port_register_insts $block]
  puts [format "eco: %d port registers, mean arrival %.1f ps at the slow corner" \
    [dict size $port_registers] $mean]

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
      set found [candidate_arrival $block $candidate $x $y $reach $copy_reach $wire_ps_per_um $wire_ff_per_um $dbu $inst $max_slew_ps]
      if {$found eq ""} {
        continue
      }
      lassign $found estimate via via_location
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
        set best_via_location $via_location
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
      # a leaf buffer of its own beside the net's driver, fed from the net;
      # legalization moves it to a free site nearby
      set buffer [odb::dbInst_create $block $best_via "port_clock_buffer_$moves"]
      $buffer setLocation {*}$best_via_location
      $buffer setPlacementStatus PLACED
      set target [odb::dbNet_create $block "port_clock_$moves"]
      $target setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $target
    }
    puts [format "eco: port register %s at %+.1f ps of the mean moves from %s to %s%s, estimated %+.1f" \
      $name [expr {$arrival - $mean}] [$net getName] [$best getName] \
      [expr {$best_via eq "" ? "" : " through a [$best_via getName] of its own beside the net's driver"}] [expr {$best_estimate - $mean}]]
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
