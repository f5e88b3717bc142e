set database build/flow/results/asap7/turmeric/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set limit 1.10
if {[info exists ::env(CHAIN_MAX_RATIO)]} {
  set limit $::env(CHAIN_MAX_RATIO)
}
set chain_count 16

read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# scan cells and ports behind a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend loads [list $inst QN]
      } elseif {$pin eq "D" && [regexp {^(DLL|DHL)} $master]} {
        lappend loads [list $inst Q]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $loads $ports]
}

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr flops
  }
}

set owner {}
set latch_owner {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0
  set latches 0
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        fail "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
      }
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    lassign [lindex $loads 0] inst pin
    set name [$inst getName]
    if {$pin eq "Q"} {
      if {[dict exists $latch_owner $name]} {
        fail "$name is reached again on chain $chain, after chain [dict get $latch_owner $name]"
        break
      }
      dict set latch_owner $name $chain
      incr latches
    } elseif {[dict exists $owner $name]} {
      fail "$name is reached again on chain $chain, after chain [dict get $owner $name]"
      break
    } else {
      dict set owner $name $chain
      incr length
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends at the unconnected $pin of $name"
      break
    }
  }
  puts "chain $chain: $length flops, lockup latches: $latches"
  lappend lengths $length
}

set on_chains [dict size $owner]
puts "database: $database"
puts "flip-flops: $flops, on the chains: $on_chains"
if {$on_chains != $flops} {
  fail "[expr {$flops - $on_chains}] flip-flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0} {
  puts "chain balance: $chain_count chains of $shortest to $longest flops, limit max/min at most $limit FAIL"
  exit 1
}
set ratio [expr {double($longest) / $shortest}]
puts "chain faults: $failures"
set verdict [expr {$failures == 0 && $ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "chain balance: %d chains of %d to %d flops, max/min %.3f, limit at most %s %s" \
  $chain_count $shortest $longest $ratio $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
