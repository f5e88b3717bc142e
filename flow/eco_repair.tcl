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

# port registers far from the mean arrival: those beyond 29 ps move to the
# net of their own gate's subtree that brings them within 25 ps with the
# smallest shift (flow/port_registers.tcl), judged by the arrival at the
# candidate's pin nearest the register (within 30 um) plus 0.15 ps a micron
# of new wire, the shortfall that run 20's move showed over 26 um; where that
# pin's slew exceeds 40 ps at SS, through a leaf buffer of its own beside the
# net's driver (within 80 um of the register), timed there with 0.17 fF a
# micron of wire to the register
source $::env(TURMERIC_HOME)/flow/port_registers.tcl
lappend moved_pins {*}[move_port_registers $block 29.0 25.0 30 80 0.15 0.17 40.0]
global_connect
puts "eco: $splits clock leaves split"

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
