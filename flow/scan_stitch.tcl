# orfs sources hooks inside a procedure
global scan_block

set scan_block [ord::get_db_block]
set chain_count 16
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

source [file join [file dirname [info script]] scan_procs.tcl]

# scan flops and their clock domains
set flops {}
set domain {}
foreach inst [$scan_block getInsts] {
  if {![is_flop $inst]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {core_clk fabric_clk}} {
    utl::error FLW 20 "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
  }
  dict set domain $inst $port
  lappend flops $inst
}

set followers [synchronizer_followers $flops $domain]
set followed {}
dict for {first second} $followers {
  dict set followed $second $first
}
puts "scan_stitch: [dict size $followers] synchronizer first stages kept ahead of their second stage"

# placement units, ordered west to east in equal bands
set units {}
foreach inst $flops {
  if {[dict exists $followed $inst]} continue
  set members [list $inst]
  while {[dict exists $followers [lindex $members end]]} {
    lappend members [dict get $followers [lindex $members end]]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y [dict get $domain $inst] $members]
}
set units [lsort -integer -index 0 $units]
set per_chain [expr {double([llength $flops]) / $chain_count}]

set total 0
set bands [lrepeat $chain_count {}]
foreach unit $units {
  set chain_index [expr {min($chain_count - 1, int($total / $per_chain))}]
  lset bands $chain_index [concat [lindex $bands $chain_index] [list $unit]]
  incr total [llength [lindex $unit 3]]
}

# stitching, fabric flops ahead of core flops in a band, with a lockup latch
# on the launching clock where a chain passes from one to the other
set lockups 0
set lengths {}
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
  set ordered {}
  foreach clock {fabric_clk core_clk} {
    set part {}
    foreach unit [lindex $bands $chain_index] {
      if {[lindex $unit 2] eq $clock} {
        lappend part $unit
      }
    }
    lappend ordered {*}[lsort -integer -index 1 $part]
  }

  # the port buffers were placed before the chains existed, so scan_in gets its own
  set buffer [odb::dbInst_create $scan_block $buffer_master "scan_in_buffer_$chain_index"]
  [$buffer findITerm A] connect [port_net "scan_in\[$chain_index\]"]
  set previous [output_net $buffer Y]
  set pin_box [[lindex [[$scan_block findBTerm "scan_in\[$chain_index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$scan_block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set previous_clock ""
  set previous_inst ""
  set length 0
  foreach unit $ordered {
    foreach inst [lindex $unit 3] {
      set clock [dict get $domain $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $scan_block $lockup_master "scan_lockup_$chain_index"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set previous [output_net $latch Q]
        incr lockups
      }
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $inst QN]
      set previous_clock $clock
      set previous_inst $inst
      incr length
    }
  }
  lappend lengths $length

  # the scan output was tied low in the netlist; drive it from the chain instead
  set out_net [port_net "scan_out\[$chain_index\]"]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set bterm [$scan_block findBTerm "scan_out\[$chain_index\]"]
    set tie_net $out_net
    $bterm disconnect
    $bterm connect $previous
  }
  set tie [driver_of $tie_net]
  if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}
global_connect
puts "scan_stitch: [llength $flops] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
