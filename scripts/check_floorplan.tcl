set results build/flow/results/asap7/turmeric/base
set placed $results/3_place.odb
set floorplan $results/2_1_floorplan.odb
set settings flow/config.mk
set grid_script flow/pdn.tcl
foreach {name variable} {PLACED placed FLOORPLAN floorplan SETTINGS settings GRID grid_script} {
  if {[info exists ::env(CHECK_$name)]} {
    set $variable $::env(CHECK_$name)
  }
}

set target_utilization 54.0
set utilization_tolerance 3.0
set chain_count 16
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# flow settings
set text [read [open $settings]]
foreach {variable expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable\\s*\\??=\\s*(\\S+)" $text -> value]} {
    fail "$settings sets no $variable"
  } elseif {$value ne $expected} {
    fail "$settings: $variable is $value, expected $expected"
  }
}
regexp -line {^export TURMERIC_SIDE_WIDTH\s*\??=\s*(\S+)} $text -> side_width
regexp -line {^export MACRO_ROWS_HALO_X\s*\??=\s*(\S+)} $text -> halo_x
regexp -line {^export MACRO_ROWS_HALO_Y\s*\??=\s*(\S+)} $text -> halo_y
if {![info exists halo_x] || ![info exists halo_y] || $halo_x < 2 || $halo_y < 2} {
  fail "$settings: macro keep-outs must be at least 2 um on every side"
  set halo_x 2
  set halo_y 2
}
set text [read [open $grid_script]]
# the grid stays on the rails and M8/M9, but for M5 straps over the memories
# that cross their M4 supply pins
set macro_grids [regexp -all -inline -line {^define_pdn_grid\s+-name\s+(\S+)[^\n]*-macro} $text]
set macro_grids [lmap {line name} $macro_grids {set name}]
foreach line [regexp -all -inline -line {^add_pdn_stripe[^\n]*} $text] {
  regexp {\-layer\s+(\S+)} $line -> layer
  regexp {\-grid\s+(\S+)} $line -> grid
  if {$layer in {M1 M2 M8 M9} || ($layer eq "M5" && $grid in $macro_grids)} {
    continue
  }
  fail "$grid_script: supply strap on $layer in grid $grid, outside the rails, M8/M9 and the memories' M5"
}

# utilization at floorplan, cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization at floorplan: %.1f%% (%.0f um2 over %.0f um2)" $utilization $used $core_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is outside %.1f +- %.1f%%" $utilization $target_utilization $utilization_tolerance]
}

# the placed database from here on
read_db $placed
set block [ord::get_db_block]

# every M5 supply strap lies over a memory and its 2 um halo
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend memory_boxes [list [expr {[$box xMin] - 2500}] [expr {[$box yMin] - 2500}] [expr {[$box xMax] + 2500}] [expr {[$box yMax] + 2500}]]
  }
}
set stray 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      # via stacks leave short landing pads on M5; only straps count
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5" || max([$shape getDX], [$shape getDY]) < 2000} continue
      set inside 0
      foreach box $memory_boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr stray
      }
    }
  }
}
if {$stray > 0} {
  fail "$placed: $stray M5 supply straps lie outside the memories and their halo"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, ratio %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]
if {abs($ratio - 2.0) > 0.02} {
  fail [format "core ratio %.3f, expected 2:1 with the long edges north and south" $ratio]
}

# macros by role, orientation and keep-out
set roles {
  {fakeram_256x128 {frontend|buffer} MY 1 "block buffer"}
  {fakeram_256x128 {backend|history} R0 1 "history"}
  {fakeregfile_128x64 {reorder} MY 0 "reorder"}
  {fakeregfile_64x64 {adapt|accum} R0 0 "accumulator"}
  {fakeregfile_64x64 {echo|delay} R0 0 "delay line"}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set role ""
  foreach entry $roles {
    lassign $entry master pattern orientation flush name
    if {[[$inst getMaster] getName] eq $master && [regexp -nocase -- $pattern [$inst getName]]} {
      set role $name
      break
    }
  }
  if {$role eq ""} {
    fail "macro [$inst getName] has no role in the floorplan"
    continue
  }
  set side [expr {$orientation eq "MY" ? "east" : "west"}]
  if {[$inst getOrient] ne $orientation} {
    fail "$role [$inst getName] is [$inst getOrient]; its pins must face $side ($orientation)"
  }
  if {$flush && [[$inst getBBox] yMin] != [$core yMin]} {
    fail "$role [$inst getName] is not flush with the south edge"
  }
}
set x_keepout [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set y_keepout [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $x_keepout && [$box xMin] < [$keep xMax] + $x_keepout &&
        [$box yMax] > [$keep yMin] - $y_keepout && [$box yMin] < [$keep yMax] + $y_keepout} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# pin sides and layers
set die_width [$die dx]
set die_height [$die dy]
set array_left [expr {[$core xMin] + round($side_width * [$block getDbUnitsPerMicron])}]
set array_right [expr {[$core xMax] - round($side_width * [$block getDbUnitsPerMicron])}]
set array_width [expr {$array_right - $array_left}]
set pin_rules [list \
  {^in_(valid|sof|ready|data\[\d+\])$} west 0 $die_height \
  {^out_(valid|sof|ready|data\[\d+\])$} east 0 $die_height \
  {^h(sel|addr|trans|write|size|burst|prot|wdata|ready|readyout|resp|rdata)(\[\d+\])?$} north 0 [expr {$die_width / 2}] \
  {^(core|fabric)_(clk|rst_n)$} north [expr {$die_width / 2 - 10000}] [expr {$die_width / 2 + 10000}] \
  {^tx_in\[\d+\]$} north [expr {$array_left + 2 * $array_width / 3}] $array_right \
  {^tx_out\[\d+\]$} south [expr {$array_left + 2 * $array_width / 3}] $array_right \
  {^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} south 0 [expr {$die_width / 2}]]
set pin_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set rule ""
  foreach {pattern side low high} $pin_rules {
    if {[regexp $pattern $name]} {
      set rule [list $side $low $high]
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no pin rule"
    continue
  }
  lassign $rule side low high
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west  { set on_side [expr {[$box xMin] == 0}]; set along [$box yMin]; set layers {M4 M6} }
    east  { set on_side [expr {[$box xMax] == $die_width}]; set along [$box yMin]; set layers {M4 M6} }
    north { set on_side [expr {[$box yMax] == $die_height}]; set along [$box xMin]; set layers {M5 M7} }
    south { set on_side [expr {[$box yMin] == 0}]; set along [$box xMin]; set layers {M5 M7} }
  }
  if {!$on_side} {
    fail "pin $name is not on the $side edge"
  } elseif {$along < $low || $along > $high} {
    fail [format "pin %s at %.2f um lies outside %.2f to %.2f um of the %s edge" $name [microns $along] [microns $low] [microns $high] $side]
  }
  if {$layer ni $layers} {
    fail "pin $name is on $layer, expected one of $layers"
  }
  dict set pin_x $name [list [$box xMin] $layer]
}
for {set bit 0} {$bit < 264} {incr bit} {
  if {[dict exists $pin_x "tx_in\[$bit\]"] && [dict exists $pin_x "tx_out\[$bit\]"] &&
      [dict get $pin_x "tx_in\[$bit\]"] ne [dict get $pin_x "tx_out\[$bit\]"]} {
    fail "tx_out\[$bit\] is not below tx_in\[$bit\] on the same layer"
  }
}

# threshold flavours, SLVT at most a quarter of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_SPACER CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
if {$slvt_share > 25.0} {
  fail [format "slvt share %.1f%% is above 25%%" $slvt_share]
}

# transmit banks next to their pins
proc transmit_flop {net direction} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
set farthest_north 0
set farthest_south 0
for {set bit 0} {$bit < 264} {incr bit} {
  set first [transmit_flop [[$block findBTerm "tx_in\[$bit\]"] getNet] forward]
  set second [transmit_flop [[$block findBTerm "tx_out\[$bit\]"] getNet] backward]
  if {$first eq "" || $second eq ""} {
    fail "no register between tx_in\[$bit\] and tx_out\[$bit\]"
    continue
  }
  set farthest_north [expr {max($farthest_north, [$die yMax] - [[$first getBBox] yMin])}]
  set farthest_south [expr {max($farthest_south, [[$second getBBox] yMax] - [$die yMin])}]
}
puts [format "transmit banks: north within %.1f um, south within %.1f um of their pins" [microns $farthest_north] [microns $farthest_south]]
if {$farthest_north > 10000 || $farthest_south > 10000} {
  fail "a transmit register lies more than 10 um from its pin edge"
}

# scan flops and chains
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DH|DLL|DHL)} $master] && ![string match scan_lockup_* [$inst getName]]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDFH* $master]} {
    incr flops
  }
}
# scan loads and ports behind a net, through buffers that repair may have added
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend loads [list $inst QN]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend loads [list $inst Q]
      } elseif {$pin eq "A" && [string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $loads $ports]
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set visited {}
  set ports {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      fail "scan chain $chain forks after [llength $visited] cells"
      break
    }
    lassign [lindex $loads 0] inst pin
    if {[dict exists $visited [$inst getName]]} {
      fail "scan chain $chain loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if {$pin eq "QN"} {
      incr length
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$length > 0} {
    incr stitched
    if {"scan_out\[$chain\]" ni $ports} {
      fail "scan chain $chain does not end on scan_out\[$chain\]"
    }
  }
  lappend lengths $length
}
puts "scan flops: $flops, chain lengths: $lengths"
if {$stitched == 0} {
  puts "scan chains: not stitched"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$stitched != $chain_count} {
    fail "$stitched of $chain_count scan chains are stitched"
  } elseif {$longest > 1.1 * $shortest} {
    fail "scan chains run from $shortest to $longest flops, more than 10% apart"
  }
  if {[tcl::mathop::+ {*}$lengths] != $flops} {
    fail "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
