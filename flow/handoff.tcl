source $::env(SCRIPTS_DIR)/util.tcl

set view $::env(HANDOFF_VIEW)
set out [file normalize $::env(HANDOFF_DIR)]
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$view ni {slow fast abstract}} {
  error "handoff.tcl: unknown view $view"
}
if {$view ne "abstract" && $mode ne "func"} {
  error "handoff.tcl: the timing views are written in func mode only"
}

# extraction leaves a capacitance file in the working folder
file mkdir $out
cd $out

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# one corner per session
# with both corners loaded, the fast model takes the slow operating point and
# clock latency, which hides hold misses at the chip level
if {$view eq "fast"} {
  set corner ff
  set libraries $::env(FAST_LIB_FILES)
} else {
  set corner ss
  set libraries $::env(SLOW_LIB_FILES)
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
set spef $out/turmeric_$corner.spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$view eq "abstract"} {
  read_spef $spef
} elseif {$routed} {
  # the platform has one set of extraction rules, so both corners use the same model
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete turmeric.totCap
  read_spef $spef
} else {
  # an unrouted database has nothing to extract, so the view carries the placement estimate
  puts "WARNING handoff: [file tail $::env(HANDOFF_ODB)] has no routing, $spef is a placement estimate"
  estimate_parasitics -placement -spef_file $spef
}

# constraints
set ::clock_tree_built 1
if {$view eq "abstract"} {
  read_sdc $::env(SDC_FILE)
} else {
  # the model would count the driving cell of the clock ports into every arc,
  # so the timing views are written from the constraints without it; the
  # calls are kept for the mean clock arrival below
  set port_drivers {}
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    lappend ::port_drivers $args
  }
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}

# timing model
if {$view ne "abstract"} {
  write_timing_model -library_name turmeric_$corner -cell_name turmeric $out/turmeric_$corner.lib

  # the port budgets count from the mean clock arrival at the registers, which
  # the model does not carry, so it goes into a file of its own. The driving
  # cells go back on first, because sign-off reads the mean with the clock
  # port's driver, which is 28 ps of it at SS
  foreach arguments $port_drivers {
    set_driving_cell {*}$arguments
  }
  set channel [open $out/turmeric_${corner}_clocks.txt w]
  foreach clock {core_clk fabric_clk} {
    puts $channel [format "%s %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $channel
  exit
}

# constraints as read
if {$mode eq "func"} {
  write_sdc -no_timestamp $out/turmeric.sdc
} else {
  write_sdc -no_timestamp $out/turmeric_$mode.sdc
  exit
}

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $out/turmeric.lef
write_verilog -remove_cells [find_physical_only_masters] $out/turmeric.v
