# timing and slew repair on the routed database before fill, with extracted
# parasitics; the flow's own detailed routing takes it from there
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(TURMERIC_HOME)/flow/clock_procs.tcl

# the flow's stages each set the dont-use list themselves; without it the
# first routed repair put two HB1xp67 on a clock-gate enable (-37 ps)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(TURMERIC_SDC)

# the platform has one set of extraction rules, read once for each corner
# because a single read leaves the fast corner's hold a few ps off
proc extract_both_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

proc report_eco {stage} {
  puts "eco $stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
extract_both_corners eco_start
report_eco "routed database"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# places and sizes before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set moved_pins {}

global_route -start_incremental

# clock leaves with far sinks
# a few leaves hold flops that lie far from the rest, and their long routed
# wires give those flops more clock slew than the 60 ps that sign-off allows
# at the typical corner (about 55 ps there is 60 ps at the slow one). The far
# flops, those within 20 um of the farthest one, get a copy of the leaf
# buffer beside them, fed from the same net, so that they stay at the same
# tree level
set clock_slew_limit 60.0
set far_distance [expr {30 * $dbu}]
set cluster_distance [expr {20 * $dbu}]
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![drives_flops $net]} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  if {$worst <= $clock_slew_limit} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set farthest ""
  set farthest_distance 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $farthest_distance} {
        set farthest $iterm
        set farthest_distance $distance
      }
    }
  }
  set far {}
  set sum_x 0
  set sum_y 0
  if {$farthest_distance > $far_distance} {
    lassign [[$farthest getInst] getLocation] far_x far_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $far_x) + abs($y - $far_y) <= $cluster_distance} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
  }
  if {[llength $far] == 0} {
    puts [format "eco: %s has %.1f ps of clock slew and no far sink" [$net getName] $worst]
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_split_buffer_$splits"]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block "clock_split_$splits"]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $split_net
  foreach iterm $far {
    lappend moved_pins $net $split_net
    $iterm disconnect
    $iterm connect $split_net
  }
  lappend moved_pins $parent
  puts [format "eco: %d far sinks of %s (%.1f ps) moved to %s" [llength $far] [$net getName] $worst [$split_net getName]]
  incr splits
}
global_connect

# port registers far from the mean arrival
# the port budgets count from the mean clock arrival of all the registers,
# and the specification keeps port registers within 30 ps of it. A port
# register beyond 29 ps moves to the leaf, or the parent net of a leaf, of
# its own clock gate within 30 um whose arrival lies nearest the mean
set port_limit 29.0
set reach [expr {30 * $dbu}]
set arrivals {}
set core_clock_pins [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
  dict set core_clock_pins [get_full_name $pin] 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# registers at the end of a path from a data input, or at the start of one
# to an output; scan_en and test_mode are held by case analysis in function
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk fabric_clk scan_en test_mode}} {
    lappend data_ports $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_ports -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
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
puts [format "eco: %d port registers, mean arrival %.1f ps at the slow corner" [dict size $port_registers] $mean]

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

proc mean_load_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [clock_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 1e9}]
}

set port_moves 0
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set arrival [clock_arrival $clock_pin]
  if {abs($arrival - $mean) <= $port_limit} {
    continue
  }
  lassign [$inst getLocation] x y
  set best $net
  set best_error [expr {abs($arrival - $mean)}]
  set source [gating_source $net]
  foreach leaf [dict get $leaves_by_source $source] {
    set driver [[tree_driver $leaf] getInst]
    set parent [[$driver findITerm A] getNet]
    foreach candidate [list $leaf $parent] {
      set candidate_driver [tree_driver $candidate]
      if {$candidate_driver eq ""} {
        continue
      }
      lassign [[$candidate_driver getInst] getLocation] cx cy
      if {abs($cx - $x) + abs($cy - $y) > $reach} {
        continue
      }
      set error [expr {abs([mean_load_arrival $candidate] - $mean)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
  }
  puts [format "eco: port register %s at %+.1f ps of the mean, best net %s at %+.1f" \
    $name [expr {$arrival - $mean}] [$best getName] $best_error]
  if {$best ne $net} {
    lappend moved_pins $net $best
    $clock_pin disconnect
    $clock_pin connect $best
    incr port_moves
  }
}
puts "eco: $splits clock leaves split, $port_moves port registers moved"

# data slew and hold with margins that the routed parasitics no longer eat.
# Routing the block anew moved hold by up to 8 ps, so the hold margin is 10 ps
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose

# only new and resized cells move; the others are locked while they are
# legalized, so that no routed wire of an unchanged net loses its pins
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of every new, moved or resized cell are routed again, and so are
# the clock nets whose pins moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $moved_pins {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental

# every net has a global route before the router starts
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets have no global route"
}
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# the detailed router does not take up a routed block where it stands: with
# the old wires kept, its first pass counted 1.5 million markers with every
# guide kept and 1.6 million with only the touched nets' guides. Every signal
# wire is removed, and the flow's detailed routing routes the block anew from
# the guides, the first global route's for unchanged nets. A layout routed
# inside this session instead missed 10 M2 shapes in its GDS, which the flow's
# own routing has not
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires removed from $removed nets"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
