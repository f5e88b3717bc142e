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

# a band of the core along one edge, over the columns of the given pins
proc bank_region {name pins edge depth} {
  global bank_block
  set dbu [$bank_block getDbUnitsPerMicron]
  set core [$bank_block getCoreArea]
  set left [$core xMax]
  set right [$core xMin]
  foreach pin $pins {
    set box [[lindex [[$bank_block findBTerm $pin] getBPins] 0] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set margin [expr {2 * $dbu}]
  set band [expr {round($depth * $dbu)}]
  if {$edge eq "north"} {
    set low [expr {[$core yMax] - $band}]
    set high [$core yMax]
  } else {
    set low [$core yMin]
    set high [expr {[$core yMin] + $band}]
  }
  set region [odb::dbRegion_create $bank_block $name]
  odb::dbBox_create $region [expr {$left - $margin}] $low [expr {$right + $margin}] $high
  return $region
}

# both transmit banks stay within 10 um of their pins, so the bus crosses the
# block in one straight run between them
set inputs {}
set outputs {}
for {set bit 0} {$bit < 264} {incr bit} {
  lappend inputs "tx_in\[$bit\]"
  lappend outputs "tx_out\[$bit\]"
}
set north [bank_region transmit_north $inputs north 8]
set south [bank_region transmit_south $outputs south 8]
set north_group [odb::dbGroup_create $north transmit_north]
set south_group [odb::dbGroup_create $south transmit_south]

set placed 0
foreach input $inputs output $outputs {
  set first [bank_flop [[$bank_block findBTerm $input] getNet] forward]
  set second [bank_flop [[$bank_block findBTerm $output] getNet] backward]
  if {$first eq "" || $second eq ""} {
    utl::error FLW 30 "transmit_banks.tcl: no register found between $input and $output"
  }
  $north_group addInst $first
  $south_group addInst $second
  incr placed
}
puts "transmit_banks: $placed bits held to the north and south bands"
