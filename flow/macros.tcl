# orfs sources hooks inside a procedure
global site_width row_height core_bottom

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.27
set site_width 0.054

# macros by master, then by the unit that owns them
proc find_memories {master path_pattern count role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp -nocase -- $path_pattern [$inst getName]]} continue
    lappend found $inst
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  foreach inst $found {
    puts "floorplan: $role [$inst getName] ($master)"
  }
  if {[llength $found] != $count} {
    utl::error FLW 2 "macros.tcl: found [llength $found] $role macros, expected $count"
  }
  return $found
}

set block_buffers [find_memories fakeram_256x128 {frontend|buffer} 2 "block buffer"]
set histories [find_memories fakeram_256x128 {backend|history} 2 "history"]
set reorders [find_memories fakeregfile_128x64 {reorder} 2 "reorder"]
set accumulators [find_memories fakeregfile_64x64 {adapt|accum} 1 "accumulator"]
set delay_lines [find_memories fakeregfile_64x64 {echo|delay} 2 "delay line"]

set all_memories [concat $block_buffers $histories $reorders $accumulators $delay_lines]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && $inst ni $all_memories} {
    utl::error FLW 3 "macros.tcl: macro [$inst getName] has no place in the floorplan"
  }
}

proc place_memory {inst x y orientation} {
  global site_width row_height core_bottom
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set side $::env(TURMERIC_SIDE_WIDTH)
set channel 8.0
set gap 4.0
set array_left [expr {$core_left + $side}]
set array_right [expr {$core_right - $side}]

# block-buffer column, flush south, pins east towards the decoders
set ram_width [width_of [lindex $block_buffers 0]]
set x [expr {$array_left - $ram_width}]
place_memory [lindex $block_buffers 1] $x $core_bottom MY
set x [expr {$x - $channel - $ram_width}]
place_memory [lindex $block_buffers 0] $x $core_bottom MY

# delay lines, west of the block buffers, pins west towards the canceller
set line_width [width_of [lindex $delay_lines 0]]
set line_height [height_of [lindex $delay_lines 0]]
set x [expr {$x - $gap - $line_width}]
place_memory [lindex $delay_lines 0] $x $core_bottom R0
place_memory [lindex $delay_lines 1] $x [expr {$core_bottom + $line_height + $gap}] R0

# history column, flush south, pins west towards the decoders
set x $array_right
place_memory [lindex $histories 0] $x $core_bottom R0
set x [expr {$x + $ram_width + $channel}]
place_memory [lindex $histories 1] $x $core_bottom R0

# reorder RAMs, east of the history column, pins east towards the output
set reorder_height [height_of [lindex $reorders 0]]
set x [expr {$x + $ram_width + $gap}]
place_memory [lindex $reorders 0] $x $core_bottom MY
place_memory [lindex $reorders 1] $x [expr {$core_bottom + $reorder_height + $gap}] MY

# accumulator RAM at the centroid of the decoder array, west of the transmit column
set accumulator [lindex $accumulators 0]
set x [expr {($array_left + $array_right) / 2 - [width_of $accumulator]}]
set y [expr {($core_bottom + $core_top - [height_of $accumulator]) / 2}]
place_memory $accumulator $x $y R0

# keep the placer out of the narrow channels between paired RAMs
proc channel_blockage {left_inst right_inst} {
  set left_box [$left_inst getBBox]
  set right_box [$right_inst getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
  $blockage setSoft
}
channel_blockage {*}$block_buffers
channel_blockage {*}$histories
channel_blockage [lindex $delay_lines 0] [lindex $block_buffers 0]
channel_blockage [lindex $histories 1] [lindex $reorders 0]
