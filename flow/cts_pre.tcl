# orfs sources hooks inside a procedure
global memory_clock_pins

# the tree is routed on M4 to M7, so its wires are estimated as M5 rather than
# the platform's average clock wire
set_wire_rc -clock -layer M5

# the clock gates come from the wrapper as the smallest RVT cell, whose slow
# output edge would add about 100 ps to each gated branch; the LVT x4 cell
# drives its branch's root buffer directly
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts_pre: $gates clock gates resized to [$gate_master getName]"

# memory clock pins leave the tree builder, which would put the macros on a
# tree of their own clocked well ahead of the flops; they join the register
# tree after it is built
set memory_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # a register file's write clock shares the net of its read clock
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      lappend memory_clock_pins $iterm [$net getName]
    }
  }
}
foreach {iterm net_name} $memory_clock_pins {
  $iterm disconnect
}
puts "cts_pre: [expr {[llength $memory_clock_pins] / 2}] memory clock pins held out of the tree"
