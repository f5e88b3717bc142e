# the clipped-sample counter as an ECO on release 1.2's final database: new
# cells from the mapped patch, new scan flops and one clock gate, placed with
# every start cell locked, and only the touched nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design clip_start.odb clip_start.sdc
source $::env(TURMERIC_HOME)/flow/clock_procs.tcl
source $::env(TURMERIC_HOME)/flow/scan_procs.tcl
source $::env(TURMERIC_HOME)/flow/eco_route_procs.tcl
package require json

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TURMERIC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# start state
set ::before [dict create]
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set ::start_nets [dict create]
foreach net [$block getNets] {
  dict set ::start_nets [$net getName] 1
}
set ::touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# registers of the start database by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 40 "clip_eco.tcl: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc output_of {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# nets of a port's buffer tree, buffers only, so that every one has the port's value
proc buffered_nets {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

proc driver_point {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return {0 0}
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set d [distance [driver_point $net] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc registers_matching {pattern} {
  set found {}
  dict for {name inst} $::registers {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

# new flops, named as the patched RTL's synthesis names them
set synth_names [dict create]
set netlist [open $::env(CLIP_SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*DFFHQNx1_ASAP7_75t_\w+\s+\\((frontend\.canceller\.s4_clipped|registers\.clipped_count)\[(\d+)\]\$\S+)} $line -> name base bit]} {
    dict set synth_names $base $bit [string map {[ \\[ ] \\]} $name]
  }
}
close $netlist
foreach {base width} {frontend.canceller.s4_clipped 5 registers.clipped_count 32} {
  if {![dict exists $synth_names $base] || [dict size [dict get $synth_names $base]] != $width} {
    utl::error FLW 41 "clip_eco.tcl: the patched synthesis does not have the $width flops of $base"
  }
}

set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}
proc new_flops_of {base width} {
  set flops {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set inst [odb::dbInst_create $::block $::flop_master [dict get $::synth_names $base $bit]]
    odb::dbNet_create $::block "${base}_eco_q\[$bit\]"
    [$inst findITerm QN] connect [$::block findNet "${base}_eco_q\[$bit\]"]
    lappend flops $inst
    lappend ::new_flops $inst
  }
  return $flops
}
set clipped_flops [new_flops_of frontend.canceller.s4_clipped 5]
set count_flops [new_flops_of registers.clipped_count 32]

set gate [odb::dbInst_create $block [$db findMaster ICGx4_ASAP7_75t_L] registers.clipped_gate.icg]
set gated_clock [odb::dbNet_create $block registers.clipped_clk]
$gated_clock setSigType CLOCK
[$gate findITerm GCLK] connect $gated_clock
set leaf_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] registers.clipped_leaf_buffer]
set leaf_clock [odb::dbNet_create $block registers.clipped_leaf_clk]
$leaf_clock setSigType CLOCK
[$leaf_buffer findITerm A] connect $gated_clock
[$leaf_buffer findITerm Y] connect $leaf_clock
foreach flop $count_flops {
  [$flop findITerm CLK] connect $leaf_clock
}

# patch inputs
set bindings [dict create]
for {set bit 0} {$bit < 224} {incr bit} {
  dict set bindings sums_n $bit [output_of [register frontend.canceller.s3_sums\[$bit\]]]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set bindings clipped_n $bit [output_of [lindex $clipped_flops $bit]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set bindings count_n $bit [output_of [lindex $count_flops $bit]]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set bindings address_n $bit [output_of [register bus_bridge.access_address\[$bit\]]]
}
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register bus_bridge.read_data\[$bit\]]
  lappend read_flops $flop
  dict set bindings read_old $bit [[$flop findITerm D] getNet]
}
dict set bindings valid_n 0 [output_of [register frontend.canceller.s4_valid]]
dict set bindings core_stage2_n 0 [output_of [register core_reset_sync.stage2]]
dict set bindings bridge_stage2_n 0 [output_of [register bridge_reset_sync.stage2]]

set counter_point [centroid [registers_matching registers.counter*]]
set bridge_point [centroid $read_flops]
foreach {port point} [list test_mode $counter_point core_rst_n $counter_point fabric_rst_n $bridge_point] {
  dict set bindings $port 0 [nearest_net [buffered_nets [[$block findBTerm $port] getNet]] $point]
}

# patch outputs
set outputs [dict create]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set outputs clipped_next $bit [[lindex $clipped_flops $bit] findITerm D]
}
dict set outputs count_enable 0 [$gate findITerm ENA]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set outputs count_next $bit [[lindex $count_flops $bit] findITerm D]
  dict set outputs read_next $bit [[lindex $read_flops $bit] findITerm D]
}

# the mapped patch
set file [open $::env(CLIP_PATCH_JSON)]
set patch [dict get [json::json2dict [read $file]] modules clip_patch]
close $file

set nets [dict create]
dict for {port description} [dict get $patch ports] {
  set index 0
  foreach bit [dict get $description bits] {
    if {![string is integer $bit]} {
      utl::error FLW 42 "clip_eco.tcl: patch port $port\[$index\] is the constant $bit"
    }
    if {[dict get $description direction] eq "input"} {
      dict set nets $bit [dict get $bindings $port $index]
    } else {
      set net [odb::dbNet_create $block "clip_patch_${port}\[$index\]"]
      dict set nets $bit $net
      connect_pin [dict get $outputs $port $index] $net
    }
    incr index
  }
}

set patch_cells {}
set count 0
dict for {name cell} [dict get $patch cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    utl::error FLW 43 "clip_eco.tcl: no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master "clip_patch_$count"]
  incr count
  lappend patch_cells $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {![string is integer $bit]} {
      utl::error FLW 44 "clip_eco.tcl: $name pin $pin is tied to $bit"
    }
    if {![dict exists $nets $bit]} {
      dict set nets $bit [odb::dbNet_create $block "clip_patch_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $nets $bit]
    touch [dict get $nets $bit]
  }
}
set new_cells [concat $patch_cells $new_flops [list $gate $leaf_buffer]]
global_connect
puts "clip: [llength $patch_cells] patch cells, [llength $new_flops] flops, one clock gate and its leaf buffer added"

# placement
# each new cell starts at the mean of the cells that it connects to, repeated
# until the new cells settle, so that the chains of new logic lie between their
# fixed ends; the legalizer then takes it from there with every start cell locked
# the counter's flops, gate and leaf buffer stay beside the five event
# counters, and the rest settles between them and the canceller and bridge
set positions [dict create]
foreach inst $new_cells {
  dict set positions $inst $bridge_point
}
set pinned [concat $count_flops [list $gate $leaf_buffer]]
foreach inst $pinned {
  dict set positions $inst $counter_point
}
for {set pass 0} {$pass < 60} {incr pass} {
  foreach inst $new_cells {
    if {$inst in $pinned} {
      continue
    }
    set x 0
    set y 0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > 24} {
        continue
      }
      foreach other $terms {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $positions $neighbour]} {
          lassign [dict get $positions $neighbour] px py
        } else {
          lassign [center $neighbour] px py
        }
        incr x $px
        incr y $py
        incr n
      }
    }
    if {$n > 0} {
      dict set positions $inst [list [expr {$x / $n}] [expr {$y / $n}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize
set gate_point [center $gate]
dict set positions $gate $gate_point

# clocks
# the s4_clipped flops join the leaf of the stage-4 data registers nearest to
# each of them (s4_valid and s4_flush are on the valid chain's gate, not this
# one), and the new gate the register file's ungated net nearest to it
set stage4_leaves {}
foreach inst [registers_matching frontend.canceller.s4_samples*] {
  lappend stage4_leaves [[$inst findITerm CLK] getNet]
}
set stage4_leaves [lsort -unique $stage4_leaves]
foreach flop $clipped_flops {
  connect_pin [$flop findITerm CLK] [nearest_net $stage4_leaves [center $flop]]
}
set gate_sources {}
foreach inst [$block getInsts] {
  if {[string match {registers.counter*gate.icg} [$inst getName]]} {
    lappend gate_sources [[$inst findITerm CLK] getNet]
  }
}
connect_pin [$gate findITerm CLK] [nearest_net [lsort -unique $gate_sources] $gate_point]
touch $gated_clock
touch $leaf_clock

# scan
# each group of new flops is stitched in ahead of the nearest core_clk flop
# that a core_clk flop feeds, in the order of a nearest-neighbour walk from
# that flop's predecessor
proc scan_enable_near {point} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]] || ![is_flop $inst]} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return [[$best findITerm SE] getNet]
}

# a new cell beside a point, legalized later with the rest
proc new_cell {master name point} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc stitch {flops} {
  set point [centroid $flops]
  set best ""
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]] || ![is_flop $inst]} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$best ne "" && $d >= $best_distance} {
      continue
    }
    set scan_in [$inst findITerm SI]
    set source [driver_of [$scan_in getNet]]
    if {$source eq "" || ![is_flop [$source getInst]]} {
      continue
    }
    if {[clock_port [$inst findITerm CLK]] ne "core_clk" || [clock_port [[$source getInst] findITerm CLK]] ne "core_clk"} {
      continue
    }
    if {[string match *sync* [$inst getName]] || [string match *sync* [[$source getInst] getName]]} {
      continue
    }
    set best $inst
    set best_distance $d
  }
  if {$best eq ""} {
    utl::error FLW 45 "clip_eco.tcl: no core_clk scan link near the new flops"
  }
  set link [[$best findITerm SI] getNet]
  set here [center [[driver_of $link] getInst]]
  set name [string map {. _} [lindex [split [[lindex $flops 0] getName] \\] 0]]

  # the group's own scan enable and scan entry buffers, so that repair can
  # time them without touching the start nets
  set enable_buffer [new_cell BUFx4_ASAP7_75t_L ${name}_scan_enable_buffer $point]
  connect_pin [$enable_buffer findITerm A] [scan_enable_near $point]
  set enable [odb::dbNet_create $::block ${name}_scan_enable]
  [$enable_buffer findITerm Y] connect $enable
  touch $enable
  set entry_buffer [new_cell BUFx2_ASAP7_75t_L ${name}_scan_entry_buffer $here]
  connect_pin [$entry_buffer findITerm A] $link
  set link [odb::dbNet_create $::block ${name}_scan_entry]
  [$entry_buffer findITerm Y] connect $link
  touch $link
  set left $flops
  set order {}
  while {[llength $left] > 0} {
    set next ""
    foreach inst $left {
      set d [distance [center $inst] $here]
      if {$next eq "" || $d < $next_distance} {
        set next $inst
        set next_distance $d
      }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here [center $next]
  }
  foreach inst $order {
    connect_pin [$inst findITerm SI] $link
    connect_pin [$inst findITerm SE] $enable
    set link [[$inst findITerm QN] getNet]
  }
  connect_pin [$best findITerm SI] $link
  lappend ::hold_ends $best
  puts "clip: [llength $order] flops stitched in ahead of [$best getName]"
}
set ::hold_ends $read_flops
stitch $clipped_flops
stitch $count_flops

set nearest_gate ""
foreach inst [$block getInsts] {
  if {$inst ne $gate && [string match ICG* [[$inst getMaster] getName]]} {
    set d [distance [center $inst] $gate_point]
    if {$nearest_gate eq "" || $d < $gate_distance} {
      set nearest_gate $inst
      set gate_distance $d
    }
  }
}
connect_pin [$gate findITerm SE] [[$nearest_gate findITerm SE] getNet]
global_connect
legalize

# timing of the new paths
# every start cell and start net is held, so that repair can only size and
# buffer what the change added; the estimates of placement stand in
# for the routed wires of the new nets
foreach inst [$block getInsts] {
  if {[dict exists $::before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $::start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement

proc report_new {stage} {
  set pins {}
  foreach inst $::new_flops {
    lappend pins [sta_pin [$inst findITerm D]] [sta_pin [$inst findITerm SI]]
  }
  foreach inst $::read_flops {
    lappend pins [sta_pin [$inst findITerm D]]
  }
  lappend pins [sta_pin [$::gate findITerm ENA]]
  puts "clip $stage:"
  report_checks -path_delay max -to $pins -format end -group_path_count 5
  report_checks -path_delay min -to $pins -format end -group_path_count 5
  report_checks -path_delay min -to $pins
}
report_new "placed"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -skip_pin_swap
# hold buffers go in front of the start flops that the new nets reach (the
# read-data registers and the flops after each scan segment), so those are
# freed for it; a start cell that repair resizes still stops the stage below
foreach inst $::hold_ends {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 10 -skip_pin_swap
legalize
report_new "repaired"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $::before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# start cells that moved or changed size: none may
set added 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    incr added
  } elseif {[dict get $::before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  utl::error FLW 46 "clip_eco.tcl: start cells moved or resized: [lrange $changed 0 9]"
}
puts "clip: $added cells added, none of the start cells moved, [dict size $::touched] nets routed again"

# routing
# the global router routes the touched nets again around the kept ones, and
# the detailed router then routes those nets alone
set routed {}
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $net
}
global_route -end_incremental
set file [open $::env(RESULTS_DIR)/clip_nets.txt w]
foreach net $routed {
  puts $file [$net getName]
}
close $file
route_touched_nets $routed

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
