# clock-tree procedures of the post-tree hook, in a file of their own so that
# a placed or routed database can be probed with the same ones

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

proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# the clock wire with which the port registers are judged. Against sign-off's
# extraction, the flow's M5 estimate runs the gated branches late and the
# ungated register tree early, and put the port registers' offsets from the
# mean up to 31 ps off (std 10.4 ps) on run 28. M5's resistance with
# 0.115 fF/um instead of 0.172 came within 11.8 ps (std 2.3) on run 28 and
# 9.7 ps (std 2.4) on release 1.1, a fit whose cause was not traced
# (runs/, cts_scan_order, "Port registers, attempt 3")
proc port_wire_rc {} {
  set_wire_rc -clock -resistance 0.0193 -capacitance 0.115
  estimate_parasitics -placement
}

# back to the flow's own clock-wire estimate
proc flow_wire_rc {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
