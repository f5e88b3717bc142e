# standard-cell power of a placed or clock-tree database, before routing:
# placement parasitics, and the activity that signoff's gate-level run of
# that database wrote before its extraction stopped on the unrouted nets
foreach name {POWER_DATABASE POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "power estimate: $name is not set FAIL"
    exit 1
  }
}
foreach file [list $::env(POWER_DATABASE) $::env(POWER_ACTIVITY)] {
  if {![file readable $file]} {
    puts "power estimate: cannot read $file FAIL"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(POWER_DATABASE)
source $platform/setRC.tcl

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source constraints/turmeric.sdc
estimate_parasitics -placement

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set cells 0.0
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match fake* $master]} {
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set cells [expr {$cells + [lindex $power 3]}]
  incr count
}
if {$count == 0} {
  puts "power estimate: no cells in $::env(POWER_DATABASE) FAIL"
  exit 1
}
set report [open $::env(POWER_OUT) w]
puts $report [format "standard_cells_mw %.3f" [expr {$cells * 1e3}]]
close $report
puts [format "power estimate: %.3f mW in %d standard cells" [expr {$cells * 1e3}] $count]
