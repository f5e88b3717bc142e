# orfs sources hooks inside a procedure
global die_width die_height

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# ports by base name, buses least significant bit first
proc port_list {bases} {
  set names {}
  foreach base $bases {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || [string first "$base\[" $name] == 0} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend found [list $index $name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 1 "pins.tcl: no port named $base"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# pins spread evenly from start to end along one edge, layers taken in turn
proc spread_pins {names edge start end layers} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.3 0.032} }
      east  { set location [list $die_width $along]; set size {0.3 0.032} }
      south { set location [list $along 0]; set size {0.032 0.3} }
      north { set location [list $along $die_height]; set size {0.032 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# samples in, west edge
set names [concat [port_list {in_ready in_valid in_sof}] [port_list {in_data}]]
spread_pins $names west [expr {0.08 * $die_height}] [expr {0.92 * $die_height}] {M4 M6}

# decisions out, east edge
set names [concat [port_list {out_ready out_valid out_sof}] [port_list {out_data}]]
spread_pins $names east [expr {0.30 * $die_height}] [expr {0.70 * $die_height}] {M4 M6}

# ahb slave, north edge, west half
set names [port_list {hsel hready htrans hwrite hsize hburst hprot haddr hwdata hreadyout hresp hrdata}]
spread_pins $names north [expr {0.16 * $die_width}] [expr {0.44 * $die_width}] {M5 M7}

# clocks and resets, north edge, middle
set names [port_list {core_rst_n core_clk fabric_clk fabric_rst_n}]
set middle [expr {$die_width / 2}]
spread_pins $names north [expr {$middle - 3}] [expr {$middle + 3}] {M5}

# transmit bus, north in and south out over the same column
set decoder_left [expr {$core_left + $::env(TURMERIC_SIDE_WIDTH)}]
set decoder_width [expr {$core_width - 2 * $::env(TURMERIC_SIDE_WIDTH)}]
set transmit_start [expr {$decoder_left + 0.70 * $decoder_width}]
set transmit_end [expr {$decoder_left + 0.94 * $decoder_width}]
spread_pins [port_list {tx_in}] north $transmit_start $transmit_end {M5 M7}
spread_pins [port_list {tx_out}] south $transmit_start $transmit_end {M5 M7}

# scan and test, south edge, west half under the decoder array
set names [port_list {scan_en test_mode scan_in scan_out}]
spread_pins $names south [expr {$decoder_left + 4}] [expr {$decoder_left + 0.40 * $decoder_width}] {M5 M7}
