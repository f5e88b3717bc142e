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

# a flop fed from the other clock or a reset pin is followed in its chain by its
# only load, so no chain ends on a synchronizer's first stage and that stage
# drives nothing but its second stage
proc synchronizer_followers {flops domain} {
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
  return $followers
}

proc port_net {name} {
  set scan_block [ord::get_db_block]
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "scan chains: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set scan_block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}
