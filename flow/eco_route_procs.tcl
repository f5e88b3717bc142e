# detailed_route takes up every net that has a guide, and on a routed block
# its first passes cover the whole die. the touched nets are routed instead
# in separate sessions on a cut-down copy of the block, where every other
# net near them is a special net carrying a copy of its wires, and only
# their wiring is read back into this block.

set ::eco_route_procs [file normalize [info script]]

proc route_touched_nets {nets {work_dir ""} {margin 3.0} {tiles_per_run 60}} {
  set block [ord::get_db_block]
  if {$work_dir eq ""} {
    set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : [pwd]}]
    set work_dir [file join $results eco_route]
  }
  file mkdir $work_dir
  file delete -force {*}[glob -nocomplain -directory $work_dir group_* repair_*]
  if {[$block getMaxRoutingLayer] == 0} {
    error "eco route: the block has no routing layers, run set_routing_layers first"
  }

  # nets to route
  set touched [dict create]
  foreach item $nets {
    set net [expr {[string match *_p_odb__dbNet $item] ? $item : [$block findNet $item]}]
    if {$net eq "NULL" || $net eq ""} {
      error "eco route: no net $item"
    }
    if {[$net isSpecial]} {
      error "eco route: [$net getName] is a special net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "eco route: [$net getName] has no global route"
    }
    dict set touched [$net getName] $net
  }
  if {[dict size $touched] == 0} {
    puts "eco route: no net to route"
    return
  }

  # a new or moved cell can land under an old wire, which the routing
  # sessions hold fixed and so never report
  foreach name [find_crossing_nets $block $touched] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set touched $name $net
    puts "eco route: $name runs over a cell on a touched net and is routed again"
  }

  # groups of nearby nets, west to east. each 7 by 7 gcell tile of the
  # router's first pass that has a net to route keeps about 35 MB until the
  # pass ends, so a session takes at most tiles_per_run such tiles
  set grid [$block getGCellGrid]
  set x_origin [lindex [$grid getGridPatternX 0] 0]
  set x_step [lindex [$grid getGridPatternX 0] 2]
  set y_origin [lindex [$grid getGridPatternY 0] 0]
  set y_step [lindex [$grid getGridPatternY 0] 2]
  set order {}
  dict for {name net} $touched {
    set tiles {}
    set sum 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set first_x [expr {([$box xMin] - $x_origin) / $x_step / 7}]
      set last_x [expr {([$box xMax] - 1 - $x_origin) / $x_step / 7}]
      set first_y [expr {([$box yMin] - $y_origin) / $y_step / 7}]
      set last_y [expr {([$box yMax] - 1 - $y_origin) / $y_step / 7}]
      for {set i $first_x} {$i <= $last_x} {incr i} {
        for {set j $first_y} {$j <= $last_y} {incr j} {
          lappend tiles $i,$j
        }
      }
      incr sum [expr {[$box xMin] + [$box xMax]}]
    }
    lappend order [list $name [expr {$sum / [llength [$net getGuides]]}] [lsort -unique $tiles]]
  }
  set groups {}
  set group {}
  array set used {}
  foreach item [lsort -integer -index 1 $order] {
    lassign $item name center tiles
    set new 0
    foreach tile $tiles {
      if {![info exists used($tile)]} {
        incr new
      }
    }
    if {[llength $group] > 0 && [array size used] + $new > $tiles_per_run} {
      lappend groups $group
      set group {}
      array unset used
    }
    lappend group $name
    foreach tile $tiles {
      set used($tile) 1
    }
  }
  lappend groups $group

  # one routing session per group
  set start [clock seconds]
  set input [file join $work_dir touched_start.odb]
  write_db $input
  set routes {}
  set violations 0
  set index 0
  foreach group $groups {
    set result [route_group $input [file join $work_dir group_$index] $group $margin $routes 4]
    lappend routes [file join $work_dir group_$index touched_routes.def]

    # a new wire can end up stuck on a held one, which the router cannot
    # move: the nets of the remaining markers, held ones included, are
    # routed again on their own with the full count of iterations
    if {[dict get $result violations] > 0} {
      set repair [dict get $result marker_nets]
      if {[llength $repair] == 0} {
        set repair $group
      }
      foreach name $repair {
        set net [$block findNet $name]
        if {![dict exists $touched $name]} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          dict set touched $name $net
          puts "eco route: held net $name is routed again"
        }
      }
      set result [route_group $input [file join $work_dir repair_$index] $repair $margin $routes 64]
      lappend routes [file join $work_dir repair_$index touched_routes.def]
    }
    incr violations [dict get $result violations]
    incr index
  }

  # wires back into this block, later sessions over earlier ones
  foreach file $routes {
    read_routed_nets $block $file
  }
  set missing {}
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
      lappend missing $name
    }
  }
  puts "eco route: [expr {[dict size $touched] - [llength $missing]}] nets routed in [llength $groups] groups,\
    [expr {[clock seconds] - $start}] s, $violations violations"
  if {[llength $missing] > 0} {
    error "eco route: no wires for [llength $missing] nets: [lrange $missing 0 9]"
  }
  if {$violations > 0} {
    error "eco route: $violations violations, see the route_drc.rpt files under $work_dir"
  }
  file delete $input
}

proc route_group {input group_dir nets margin routes end_iteration} {
  set start [clock seconds]
  file mkdir $group_dir
  set nets_file [file join $group_dir touched_nets.txt]
  set stream [open $nets_file w]
  puts $stream [join $nets \n]
  close $stream
  set script [file join $group_dir route_window.tcl]
  set stream [open $script w]
  puts $stream [list source $::eco_route_procs]
  puts $stream [list route_window $input $nets_file $group_dir $margin $routes $end_iteration]
  close $stream
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log [file join $group_dir route_window.log]
  if {[catch {exec $openroad -no_init -no_splash -threads [ord::thread_count] -exit $script >& $log}]} {
    error "eco route: the routing session failed, see $log"
  }
  set stream [open [file join $group_dir route_window.result]]
  set result [read $stream]
  close $stream
  puts "eco route: [file tail $group_dir], [llength $nets] nets, [dict get $result violations] violations,\
    [expr {[clock seconds] - $start}] s"
  return $result
}

proc route_window {input nets_file work_dir margin routes end_iteration} {
  read_db $input
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]

  # old access points keep the ids of the instance pins that use them, so
  # they go before any instance or net does
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  foreach file $routes {
    read_routed_nets $block $file
  }
  set stream [open $nets_file]
  set touched [dict create]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
  }
  close $stream

  # 1 um bins within the margin of the touched nets' guides
  set reach [expr {round($margin * $::dbu)}]
  dict for {name net} $touched {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      mark_near [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    }
  }

  # other nets: fixed copies near the touched ones, removed elsewhere
  index_tech $block
  set held {}
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set guides [$net getGuides]
    set inside [expr {[llength $guides] == 0 && $wire ne "NULL"}]
    foreach guide $guides {
      set box [$guide getBox]
      if {[is_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      odb::dbNet_destroy $net
      incr removed
      continue
    }
    if {$wire ne "NULL"} {
      copy_to_special_wire $net $wire
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }

  # instances out of reach
  set kept 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inside [is_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
        set inside 1
      }
    }
    if {$inside} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
    }
  }
  puts "eco route: [dict size $touched] nets to route, [llength $held] held as fixed wiring,\
    $removed removed, $kept instances kept"

  detailed_route -output_drc [file join $work_dir route_drc.rpt] -droute_end_iter $end_iteration -verbose 1
  set violations [detailed_route_num_drvs]

  # nets in the remaining markers
  set marker_nets {}
  if {$violations > 0} {
    set stream [open [file join $work_dir route_drc.rpt]]
    set report [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && ([dict exists $touched $name] || [lsearch -exact $held $net] >= 0)} {
        lappend marker_nets $name
      }
    }
    set marker_nets [lsort -unique $marker_nets]
  }

  # touched nets only
  foreach net $held {
    odb::dbNet_destroy $net
  }
  write_def [file join $work_dir route_window.def]
  set stream [open [file join $work_dir route_window.def]]
  set text [read $stream]
  close $stream
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  set stream [open [file join $work_dir touched_routes.def] w]
  puts $stream [string range $text [expr {$first + 1}] [expr {$last + 9}]]
  close $stream
  set stream [open [file join $work_dir route_window.result] w]
  puts $stream [list violations $violations marker_nets $marker_nets]
  close $stream
}

proc mark_near {x1 y1 x2 y2} {
  for {set i [expr {max(0, $x1) / $::dbu}]} {$i <= $x2 / $::dbu} {incr i} {
    for {set j [expr {max(0, $y1) / $::dbu}]} {$j <= $y2 / $::dbu} {incr j} {
      set ::near($i,$j) 1
    }
  }
}

proc is_near {x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::dbu}]} {$i <= $x2 / $::dbu} {incr i} {
    for {set j [expr {$y1 / $::dbu}]} {$j <= $y2 / $::dbu} {incr j} {
      if {[info exists ::near($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}

# old wires over the pins or obstructions of an instance on a touched net
proc find_crossing_nets {block touched} {
  index_tech $block
  set dbu [$block getDbUnitsPerMicron]
  array unset ::blocked
  array unset ::blocked_bin
  set instances [dict create]
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      dict set instances [[$iterm getInst] getName] [$iterm getInst]
    }
  }

  # shapes of those instances, widened by the layer's spacing less one unit
  dict for {name inst} $instances {
    set master [$inst getMaster]
    set shapes {}
    foreach box [$master getObstructions] {
      lappend shapes [list $box ""]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
          lappend shapes [list $box $net_name]
        }
      }
    }
    set outline [$inst getBBox]
    set x [$outline xMin]
    set y [$outline yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach item $shapes {
      lassign $item box net_name
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      switch $orient {
        R0 {
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        MX {
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
        }
        R180 {
          set rect [list [expr {$x + $width - [$box xMax]}] [expr {$y + $height - [$box yMax]}] \
            [expr {$x + $width - [$box xMin]}] [expr {$y + $height - [$box yMin]}]]
        }
        MY {
          set rect [list [expr {$x + $width - [$box xMax]}] [expr {$y + [$box yMin]}] [expr {$x + $width - [$box xMin]}] [expr {$y + [$box yMax]}]]
        }
        default {
          error "eco route: [$inst getName] has orientation $orient"
        }
      }
      set bloat [expr {max(0, [$layer getSpacing] - 1)}]
      lassign $rect x1 y1 x2 y2
      set x1 [expr {$x1 - $bloat}]
      set y1 [expr {$y1 - $bloat}]
      set x2 [expr {$x2 + $bloat}]
      set y2 [expr {$y2 + $bloat}]
      for {set i [expr {max(0, $x1) / $dbu}]} {$i <= $x2 / $dbu} {incr i} {
        for {set j [expr {max(0, $y1) / $dbu}]} {$j <= $y2 / $dbu} {incr j} {
          lappend ::blocked($i,$j) [list [$layer getName] $x1 $y1 $x2 $y2 $net_name]
          for {set di -1} {$di <= 1} {incr di} {
            for {set dj -1} {$dj <= 1} {incr dj} {
              set ::blocked_bin([expr {$i + $di}],[expr {$j + $dj}]) 1
            }
          }
        }
      }
    }
  }

  # nets near them by their guides, then shape by shape
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set candidate 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / $dbu}]} {!$candidate && $i <= [$box xMax] / $dbu} {incr i} {
        for {set j [expr {[$box yMin] / $dbu}]} {$j <= [$box yMax] / $dbu} {incr j} {
          if {[info exists ::blocked_bin($i,$j)]} {
            set candidate 1
            break
          }
        }
      }
      if {$candidate} {
        break
      }
    }
    if {!$candidate} {
      continue
    }
    set name [$net getName]
    set boxes {}
    foreach shape [wire_shapes $net $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
      }
    }
    set crosses 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      for {set i [expr {$x1 / $dbu}]} {!$crosses && $i <= $x2 / $dbu} {incr i} {
        for {set j [expr {$y1 / $dbu}]} {!$crosses && $j <= $y2 / $dbu} {incr j} {
          if {![info exists ::blocked($i,$j)]} {
            continue
          }
          foreach item $::blocked($i,$j) {
            lassign $item blocked_layer bx1 by1 bx2 by2 owner
            if {$blocked_layer eq $layer && $owner ne $name && $x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
              set crosses 1
              break
            }
          }
        }
      }
      if {$crosses} {
        lappend crossing $name
        break
      }
    }
  }
  array unset ::blocked
  array unset ::blocked_bin
  return $crossing
}

proc index_tech {block} {
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    set ::layer_by_id([$layer getId]) $layer
  }
  foreach via [$tech getVias] {
    set ::tech_via_by_id([$via getId]) $via
  }
  foreach via [$block getVias] {
    set ::block_via_by_id([$via getId]) $via
  }
}

# segments and vias come from the path iterator; patches (RECT) are not path
# shapes, so they are read from the raw wire data, where each one follows
# the point that it is drawn from
proc wire_shapes {net wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set length [$wire length]
  set layer ""
  set last ""
  for {set i 0} {$i < $length} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & 31}]
    switch $opcode {
      0 {
        set layer $::layer_by_id([$wire getData $i])
        set last path
      }
      1 - 13 {
        error "eco route: [$net getName] has a short or a virtual wire"
      }
      2 {
        set last junction
      }
      4 {
        set x [$wire getData $i]
        set last point
      }
      5 {
        set y [$wire getData $i]
        set last point
      }
      6 {
        set last point
      }
      7 - 8 {
        set id [$wire getData $i]
        set via [expr {$opcode == 8 ? $::tech_via_by_id($id) : $::block_via_by_id($id)}]
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set last via
      }
      14 {
        if {$last ne "point"} {
          error "eco route: [$net getName] has a patch that follows no point"
        }
        lappend shapes [list box $layer \
          [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
          [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
        incr i 3
      }
    }
  }
  return $shapes
}

# only the shapes near the touched nets are copied
proc copy_to_special_wire {net wire} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      if {[is_near $x $y $x $y]} {
        odb::dbSBox_create $special $via $x $y NONE
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      if {[is_near $x1 $y1 $x2 $y2]} {
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      }
    }
  }
}

# regular wiring of a DEF NETS section, built as the DEF reader builds it
proc read_routed_nets {block file} {
  set tech [[ord::get_db] getTech]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set routed {}
  foreach entry [split [string map {";\n" "\x01"} $text] "\x01"] {
    set start [string first "- " $entry]
    set routing [string first "+ ROUTED" $entry]
    if {$start < 0 || $routing < 0} {
      continue
    }
    regexp {^-\s+(\S+)} [string range $entry $start end] match name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: routed net $name is not in the block"
    }
    set rule [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} [string range $entry [expr {$routing + 8}] end]]
    set count [llength $tokens]
    set layer [$tech findLayer [lindex $tokens 0]]
    set taper 0
    set open 0
    for {set i 1} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      switch -- $token {
        NEW {
          set layer [$tech findLayer [lindex $tokens [incr i]]]
          set taper 0
          set open 0
        }
        TAPER {
          set taper 1
        }
        ( {
          set values {}
          while {[set token [lindex $tokens [incr i]]] ne ")"} {
            lappend values $token
          }
          if {!$open} {
            set layer_rule [expr {$rule ne "NULL" && !$taper ? [$rule getLayerRule $layer] : "NULL"}]
            if {$layer_rule ne "NULL"} {
              $encoder newPath $layer ROUTED $layer_rule
            } else {
              $encoder newPath $layer ROUTED
            }
            set open 1
          }
          lassign $values point_x point_y extension
          if {$point_x ne "*"} {
            set x $point_x
          }
          if {$point_y ne "*"} {
            set y $point_y
          }
          if {$extension ne ""} {
            $encoder addPoint $x $y $extension
          } else {
            $encoder addPoint $x $y
          }
        }
        RECT {
          $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
          incr i 6
        }
        ";" {
          break
        }
        default {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
          } else {
            error "eco route: unexpected '$token' in the wiring of $name"
          }
        }
      }
    }
    $encoder end
    lappend routed $net
  }
  return $routed
}
