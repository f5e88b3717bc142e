# the clock subtree under each gate of PROBE_GATES, net by net, for the run
# records: level, driver, leaf buffers and registers driven, the span of the
# pins, the driver's arrival against the mean register arrival of core_clk
# and the slowest input slew, all at SS in the function mode. Parasitics are
# sign-off's extraction (PROBE_SPEF_SS) or, without it, the port steps'
# fitted clock wire on the placement. A gate that is not found, a missing
# file or an unread figure stops the session with an error
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
source $::env(TURMERIC_HOME)/flow/clock_procs.tcl
source $::env(TURMERIC_HOME)/flow/scan_procs.tcl
set ::clock_tree_built 1
source $::env(TURMERIC_SDC)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(PROBE_SPEF_SS)] && $::env(PROBE_SPEF_SS) ne ""} {
  if {![file exists $::env(PROBE_SPEF_SS)]} {
    error "subtree probe: no parasitics at $::env(PROBE_SPEF_SS)"
  }
  read_spef -corner slow $::env(PROBE_SPEF_SS)
  puts "subtree: parasitics from $::env(PROBE_SPEF_SS)"
} else {
  port_wire_rc
  estimate_parasitics -placement
  puts "subtree: parasitics from the fitted clock wire on the placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc figure {iterm property} {
  set value [get_property [sta_pin $iterm] $property]
  if {![string is double -strict $value]} {
    error "subtree probe: no $property at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set ck [$inst findITerm CLK]
  if {[$ck getNet] eq "NULL" || [clock_port $ck] ne "core_clk"} continue
  set sum [expr {$sum + [figure $ck arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
puts [format "subtree: mean clock arrival %.1f ps at SS over %d registers of core_clk" $mean $count]

foreach name [split $::env(PROBE_GATES) " "] {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "subtree probe: no instance $name"
  }
  puts "subtree: gate $name"
  set queue [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    set driver [tree_driver $net]
    set buffers 0
    set registers 0
    set slowest 0.0
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set slowest [expr {max($slowest, [figure $iterm slew_max])}]
      if {[is_tree_buffer $inst]} {
        incr buffers
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } else {
        incr registers
        set offset [expr {[figure $iterm arrival_max_rise] - $mean}]
        set low [expr {$low eq "" ? $offset : min($low, $offset)}]
        set high [expr {$high eq "" ? $offset : max($high, $offset)}]
      }
    }
    set box [$net getTermBBox]
    set span [expr {(([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])) / double($dbu)}]
    set leaves [expr {$registers ? [format "registers %+.1f to %+.1f" $low $high] : ""}]
    puts [format "subtree: level %d %s driver %s %+.1f ps, %d buffers, %d registers, span %.1f um, slowest input %.1f ps %s" \
      $level [$net getName] [[[$driver getInst] getMaster] getName] \
      [expr {[figure $driver arrival_max_rise] - $mean}] $buffers $registers $span $slowest $leaves]
  }
}
