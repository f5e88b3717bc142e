source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "turmeric.sdc: unknown mode $mode"
}

# the flow times function with scan_en left free, so that the chains' shift
# paths and the clock gates' test enables get hold repair as well, and it
# times the hold of the chains' crossings between the clocks as shift does
set flow_mode [expr {$mode eq "flow"}]
if {$flow_mode} {
  set mode func
}

# core clock
if {$mode eq "shift"} {
  set core_period 10000
  set core_setup_margin 75
} else {
  set core_period 1000
  set core_setup_margin 30
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
# in shift both clocks come from one tester source, so they are timed together
if {$mode eq "shift"} {
  set fabric_period 10000
} else {
  set fabric_period 2500
}
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
  # scan is off in function
  if {!$flow_mode} {
    set_case_analysis 0 [get_ports scan_en]
  }

  # function uses the reset synchronizers
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en is left free in shift and timed as an input at 100 MHz: held at 1
  # on the clock gates' test enables it stops OpenSTA from passing the clock
  # through the gates, and every flip-flop behind a gate would go untimed

  # the reset synchronizers are bypassed in shift
  set_case_analysis 1 [get_ports test_mode]

  # the tester holds both resets inactive from before shift starts until it ends
  set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memory macros have a typical view only, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

if {$flow_mode} {
  # the placement repair buffers a high-fanout net into a tree whose branches
  # the routed wires made slower than estimated (one 79-load net at 442 ps of
  # slew, one 113-load net with 200 ps of wire ahead of its worst load), so the
  # flow keeps every net to 24 loads; sign-off limits no fanout
  set_max_fanout 24 [current_design]
}

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

if {$mode eq "func"} {
  set sample_budget 400
  set decision_budget 450
  set transmit_budget 550
  set bus_budget 1100
} else {
  set sample_budget [expr {0.4 * $core_period}]
  set decision_budget $sample_budget
  set transmit_budget $sample_budget
  set bus_budget [expr {0.4 * $fabric_period}]
}
set test_budget [expr {0.4 * $core_period}]

# sample input
set_input_delay {*}$core_outside -max $sample_budget [get_ports {in_valid in_sof in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_sof in_data[*]}]
set_output_delay {*}$core_outside -max $sample_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# decision output
set_output_delay {*}$core_outside -max $decision_budget [get_ports {out_valid out_sof out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_sof out_data[*]}]
set_input_delay {*}$core_outside -max $decision_budget [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# transmit pass-through
set_input_delay {*}$core_outside -max $transmit_budget [get_ports {tx_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_in[*]}]
set_output_delay {*}$core_outside -max $transmit_budget [get_ports {tx_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_out[*]}]

# ahb slave
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max $bus_budget $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max $bus_budget $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# scan and test
set_input_delay {*}$core_outside -max $test_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
if {$flow_mode} {
  # the scan enable switches only in shift, at 100 MHz, where the shift mode
  # times it; the flow leaves it free only for hold repair on the shift paths
  set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# in function the bound below runs from the pins themselves, so they carry no input delay
if {$mode eq "func"} {
  set core_reset_budget 0
  set fabric_reset_budget 0
} else {
  set core_reset_budget [expr {0.4 * $core_period}]
  set fabric_reset_budget [expr {0.4 * $fabric_period}]
}
set_input_delay {*}$core_outside -max $core_reset_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max $fabric_reset_budget [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
if {$mode eq "func"} {
  # the reset pins are asynchronous and reach only the first stage of their
  # synchronizers, so they get a 1 ns bound instead of a budget
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

  # the synchronizer settles the reset pin, so no hold check applies
  set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
}

# data pins of the scan flops of one clock
proc scan_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D" && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# clock crossings
if {$mode eq "func"} {
  # every core to fabric path ends at a two-stage synchronizer or at data held
  # stable by the bus handshake, so it is bounded to 1 ns instead of timed
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

  # fabric to core paths end at the request synchronizer or at the bus data
  # that the handshake holds, so they are bounded the same way
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

  # a synchronized crossing has no hold relation between the clocks; the flow
  # keeps the scan inputs timed, where a chain passes from one clock to the
  # other through a lockup latch, as the shift mode times them
  if {$flow_mode} {
    set_false_path -hold -from [get_clocks core_clk] -to [scan_data_pins fabric_clk]
    set_false_path -hold -from [get_clocks fabric_clk] -to [scan_data_pins core_clk]
  } else {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  }
} else {
  # every flop captures its scan input while scan_en is high, so a path from
  # the other clock into a scan flop's D pin is never captured in shift; the
  # scan shift simulation of the routed netlist shows each chain shifting
  # through every flop with scan_en high
  set_false_path -hold -from [get_clocks core_clk] -to [scan_data_pins fabric_clk]
  set_false_path -hold -from [get_clocks fabric_clk] -to [scan_data_pins core_clk]
}
