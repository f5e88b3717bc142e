# port leaves
# a leaf buffer whose port registers lie more than 8 ps from the mean at SS
# or FF moves to the tree net of the same gate, within 40 um, whose arrival
# plus the wire to the leaf fits best; a move is kept only if the worse of
# the two offsets shrinks and the new net stays within 45 ps of slew
# expects: block, dbu, port_flops and flop_roots of cts_ports.tcl, and the
# procedures of clock_procs.tcl and cts_ports.tcl

proc corner_means {flop_roots} {
  set sums {0.0 0.0}
  set count 0
  dict for {name entry} $flop_roots {
    lassign $entry inst root
    if {$root ne "core_clk"} continue
    set pin [sta_pin [$inst findITerm CLK]]
    lset sums 0 [expr {[lindex $sums 0] + [get_property $pin arrival_max_rise]}]
    lset sums 1 [expr {[lindex $sums 1] + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}]]
}

proc leaf_offsets {insts means} {
  set slow 0.0
  set fast 0.0
  foreach inst $insts {
    set pin [sta_pin [$inst findITerm CLK]]
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $insts]
  return [list [expr {$slow / $count - [lindex $means 0]}] [expr {$fast / $count - [lindex $means 1]}]]
}

set leaf_limit 8.0
set leaf_reach [expr {40 * $dbu}]
set wire_ps_per_um 0.08

estimate_parasitics -placement
set means [corner_means $flop_roots]
set port_leaves [dict create]
dict for {name inst} $port_flops {
  set driver [tree_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [is_tree_buffer [$driver getInst]] &&
      [lindex [dict get $flop_roots $name] 1] eq "core_clk"} {
    dict lappend port_leaves [[$driver getInst] getName] $inst
  }
}

# tree nets above the leaves, with their driver's output arrival at SS
set upper_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [drives_flops $net]} continue
  set driver [tree_driver $net]
  if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend upper_nets [list $net [gating_source $net] $x $y \
    [get_property [sta_pin $driver] arrival_max_rise] [net_slew $net]]
}

set moves {}
foreach name [lsort [dict keys $port_leaves]] {
  set insts [dict get $port_leaves $name]
  lassign [leaf_offsets $insts $means] slow fast
  if {max(abs($slow), abs($fast)) <= $leaf_limit} continue
  set leaf [$block findInst $name]
  set input [$leaf findITerm A]
  set from [$input getNet]
  set source [gating_source $from]
  set required [expr {[get_property [sta_pin $input] arrival_max_rise] - $slow}]
  lassign [$leaf getLocation] lx ly
  set best ""
  set best_error [expr {abs($slow) - 3.0}]
  foreach entry $upper_nets {
    lassign $entry net net_source x y arrival slew
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$net eq $from || $net_source ne $source || $distance > $leaf_reach || $slew > 40.0} continue
    set error [expr {abs($arrival + $wire_ps_per_um * $distance / $dbu - $required)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    lappend moves [list $leaf $from $best $insts [expr {max(abs($slow), abs($fast))}]]
  }
}

estimate_parasitics -placement
set means [corner_means $flop_roots]
set kept 0
foreach move $moves {
  lassign $move leaf from to insts before
  lassign [leaf_offsets $insts $means] slow fast
  set after [expr {max(abs($slow), abs($fast))}]
  set verdict kept
  if {$after >= $before || [net_slew $to] > 45.0} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $from
    set verdict undone
  } else {
    incr kept
    prune_branch $from
  }
  puts [format "port_leaves: %s from %s to %s, %.1f ps to %.1f ps, %s" [$leaf getName] [$from getName] [$to getName] $before $after $verdict]
}
estimate_parasitics -placement
puts "port_leaves: [llength $moves] leaves moved, $kept kept"
