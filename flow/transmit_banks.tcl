# orfs sources hooks inside a procedure
global bank_block

set bank_block [ord::get_db_block]

# the flop behind a net, through buffers and inverters, in either direction
proc bank_flop {net direction} {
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

# both transmit banks go next to their pins, in a block of rows beside the edge,
# so the bus crosses the block in one straight run between them; the placer
# alone spreads them over the whole height, since their slack is large
set dbu [$bank_block getDbUnitsPerMicron]
set core [$bank_block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set column_width [expr {round(1.458 * $dbu)}]
set rows 10

set bits {}
for {set bit 0} {$bit < 264} {incr bit} {
  set input "tx_in\[$bit\]"
  set output "tx_out\[$bit\]"
  set first [bank_flop [[$bank_block findBTerm $input] getNet] forward]
  set second [bank_flop [[$bank_block findBTerm $output] getNet] backward]
  if {$first eq "" || $second eq ""} {
    utl::error FLW 30 "transmit_banks.tcl: no register found between $input and $output"
  }
  set pin_box [[lindex [[$bank_block findBTerm $input] getBPins] 0] getBBox]
  lappend bits [list [$pin_box xMin] $first $second $bit]
}
set bits [lsort -integer -index 0 $bits]
set columns [expr {([llength $bits] + $rows - 1) / $rows}]
set centre [expr {([lindex $bits 0 0] + [lindex $bits end 0]) / 2}]
set site [expr {round(0.054 * $dbu)}]
set left [expr {[$core xMin] + (($centre - $columns * $column_width / 2 - [$core xMin]) / $site) * $site}]

set index 0
foreach entry $bits {
  lassign $entry pin first second
  set x [expr {$left + ($index / $rows) * $column_width}]
  set row [expr {$index % $rows}]
  $first setLocation $x [expr {[$core yMax] - ($row + 1) * $row_height}]
  $second setLocation $x [expr {[$core yMin] + $row * $row_height}]
  incr index
}
puts "transmit_banks: $index bits placed beside the north and south pins"

# the driver of a net and the buffers and inverters between it and a flop
proc path_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# repeaters
# the bus runs about 130 um between the banks, far enough that routed
# coupling turned a single driver's edge into 470 ps, although placement and
# global route estimates showed it within the limit. Three repeaters in each
# bit's column cut the run into quarters, the inverter behind the north flop
# stays beside it, and the south flop drives its pin from the bank through a
# stronger flop and inverter
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set south_flop_master [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L]
set south_inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set span [expr {[$core yMax] - [$core yMin] - 2 * $rows * $row_height}]
set quarter [expr {(($span / 4) / $row_height) * $row_height}]
set repeaters 0
set index 0
foreach entry $bits {
  lassign $entry pin first second bit
  set x [expr {$left + ($index / $rows) * $column_width}]
  set row [expr {$index % $rows}]

  set data_pin [$second findITerm D]
  set net [$data_pin getNet]
  foreach cell [path_cells $net] {
    $cell setLocation {*}[$first getLocation]
  }

  $data_pin disconnect
  for {set stage 1} {$stage <= 3} {incr stage} {
    set repeater [odb::dbInst_create $bank_block $repeater_master "transmit_repeater_${stage}_$index"]
    $repeater setLocation $x [expr {[$core yMax] - ($row + 1) * $row_height - $stage * $quarter}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $bank_block "transmit_stage_${stage}_$index"]
    [$repeater findITerm Y] connect $net
    incr repeaters
  }
  $data_pin connect $net

  $second swapMaster $south_flop_master
  set output_net [[$bank_block findBTerm "tx_out\[$bit\]"] getNet]
  foreach cell [path_cells $output_net] {
    $cell setLocation {*}[$second getLocation]
    if {[string match INV* [[$cell getMaster] getName]]} {
      $cell swapMaster $south_inverter_master
    }
  }
  incr index
}
puts "transmit_banks: $repeaters repeaters between the banks"
