# clock figures of the final layout for the run records, read with sign-off's
# extracted parasitics (PROBE_SPEF_SS, PROBE_SPEF_FF): the mean clock arrival,
# each port-register leaf buffer that the routed repair added with its
# register, and the wire delay a micron of two-pin nets of 45 to 80 um that a
# buffer drives, the measure of the repair's wire allowance. A missing file
# or an unread figure stops the session with an error
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TURMERIC_HOME)/flow/clock_procs.tcl
set ::clock_tree_built 1
source $::env(TURMERIC_SDC)
foreach {corner variable} {slow PROBE_SPEF_SS fast PROBE_SPEF_FF} {
  if {![file exists $::env($variable)]} {
    error "clock probes: no parasitics at $::env($variable)"
  }
  read_spef -corner $corner $::env($variable)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TURMERIC_HOME)/flow/port_registers.tcl
set mean [mean_register_arrival]
puts [format "probe: mean clock arrival of the registers %.1f ps at SS" $mean]

proc pin_figures {iterm} {
  set pin [sta_pin $iterm]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    error "clock probes: no arrival or slew at [get_full_name $pin]"
  }
  return [list $arrival $slew]
}

set copies 0
foreach inst [$block getInsts] {
  if {![string match port_clock_buffer_* [$inst getName]]} {
    continue
  }
  incr copies
  lassign [pin_figures [$inst findITerm A]] input_arrival input_slew
  lassign [pin_figures [$inst findITerm Y]] output_arrival output_slew
  lassign [$inst getLocation] cx cy
  puts [format "probe: %s (%s) on %s: input %+.1f ps of the mean, %.1f ps slew; delay %.1f ps" \
    [$inst getName] [[$inst getMaster] getName] [[[$inst findITerm A] getNet] getName] \
    [expr {$input_arrival - $mean}] $input_slew [expr {$output_arrival - $input_arrival}]]
  # the net that feeds the copy: its driver's edge and its slowest input pin
  set feed [[$inst findITerm A] getNet]
  set driver [tree_driver $feed]
  if {$driver ne ""} {
    lassign [pin_figures $driver] driver_arrival driver_slew
    set worst_slew 0.0
    set loads 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set worst_slew [expr {max($worst_slew, [lindex [pin_figures $iterm] 1])}]
      }
    }
    puts [format "probe:   its net's driver %s: %+.1f ps of the mean, %.1f ps slew; %d input pins, the slowest %.1f ps slew" \
      [[$driver getInst] getName] [expr {$driver_arrival - $mean}] $driver_slew $loads $worst_slew]
  }
  # the leaves of the same clock gate, by their buffers' output arrival
  set source [gating_source $feed]
  set leaf_arrivals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![drives_flops $net]} {
      continue
    }
    set leaf_driver [tree_driver $net]
    if {$leaf_driver eq "" || ![is_tree_buffer [$leaf_driver getInst]] || [gating_source $net] ne $source} {
      continue
    }
    lappend leaf_arrivals [expr {[lindex [pin_figures $leaf_driver] 0] - $mean}]
  }
  if {[llength $leaf_arrivals] > 0} {
    puts [format "probe:   %d leaves of %s, their buffers' outputs from %+.1f to %+.1f ps of the mean" \
      [llength $leaf_arrivals] $source [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals]]
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_figures $iterm] arrival slew
    lassign [[$iterm getInst] getLocation] rx ry
    puts [format "probe:   %s at %.1f um: %+.1f ps of the mean, %.1f ps slew" \
      [[$iterm getInst] getName] [expr {(abs($rx - $cx) + abs($ry - $cy)) / double($dbu)}] \
      [expr {$arrival - $mean}] $slew]
  }
}
puts "probe: $copies port-register leaf buffers"

set rates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  # nets into a macro are left out: their pins are bus bits that the timer
  # names otherwise
  if {$driver eq "" || $load eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
      [[[$load getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x1 y1
  lassign [[$load getInst] getLocation] x2 y2
  set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
  if {$distance < 45 || $distance > 80} {
    continue
  }
  set delay [expr {[lindex [pin_figures $load] 0] - [lindex [pin_figures $driver] 0]}]
  lappend rates [expr {$delay / $distance}]
}
set count [llength $rates]
if {$count < 10} {
  error "clock probes: only $count two-pin nets of 45 to 80 um"
}
set rates [lsort -real $rates]
proc rank {rates fraction} {
  return [lindex $rates [expr {int(round($fraction * ([llength $rates] - 1)))}]]
}
puts [format "probe: wire delay of %d two-pin buffer-driven nets of 45 to 80 um, ps a micron at SS: min %.3f, quartiles %.3f %.3f %.3f, 90th percentile %.3f, max %.3f" \
  $count [rank $rates 0] [rank $rates 0.25] [rank $rates 0.5] [rank $rates 0.75] [rank $rates 0.9] [rank $rates 1]]
