set database build/flow/results/asap7/turmeric/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set limit 92.0
if {[info exists ::env(GATING_MIN_PCT)]} {
  set limit $::env(GATING_MIN_PCT)
}

read_db $database
set block [ord::get_db_block]

# a gate whose enable is tied or undriven gates nothing
proc driven_by_logic {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# what drives a clock pin, through the clock buffers and inverters of the tree
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [[[$driver getInst] findITerm ENA] getNet]
      if {$enable eq "NULL" || ![driven_by_logic $enable]} {
        return "gate without an enable"
      }
      return "gate"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "cell $master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "no source within 64 cells"
}

# flip-flops only, so the lockup latches (DLL, DHL) stay out
set total 0
set passthrough 0
set passthrough_gated 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  incr total
  set source [clock_source [$inst findITerm CLK]]
  if {[string match passthrough.* [$inst getName]]} {
    incr passthrough
    incr passthrough_gated [expr {$source eq "gate"}]
    continue
  }
  if {$source eq "gate"} {
    incr gated
  } else {
    lappend ungated [list [$inst getName] $source]
  }
}

# ungated flops by what clocks them, a few names each
set by_source {}
foreach entry $ungated {
  lassign $entry name source
  dict lappend by_source $source $name
}
dict for {source names} $by_source {
  puts [format "ungated, clocked from %s: %d (%s%s)" $source [llength $names] \
    [join [lrange [lsort $names] 0 3] ", "] [expr {[llength $names] > 4 ? ", ..." : ""}]]
}

set counted [expr {$total - $passthrough}]
puts "database: $database"
puts "flip-flops: $total, in the pass-through: $passthrough ($passthrough_gated of them gated), gated: $gated, ungated: [llength $ungated]"
if {$total == 0 || $passthrough == 0 || $counted == 0} {
  puts "gating share: no flip-flops or no pass-through registers found, limit at least $limit% FAIL"
  exit 1
}
set share [expr {100.0 * $gated / $counted}]
if {$share >= $limit} {
  puts [format "gating share: %.2f%% of %d flip-flops outside the pass-through, limit at least %s%% PASS" $share $counted $limit]
} else {
  puts [format "gating share: %.2f%% of %d flip-flops outside the pass-through, limit at least %s%% FAIL" $share $counted $limit]
  exit 1
}
