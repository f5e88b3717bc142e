set results build/flow/results/asap7/turmeric/base
set floorplan $results/2_1_floorplan.odb
set database $results/6_final.odb
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set floorplan $::env(CHECK_FLOORPLAN)
}
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set target 54.0
set tolerance 1.0
if {[info exists ::env(UTILIZATION_TARGET_PCT)]} {
  set target $::env(UTILIZATION_TARGET_PCT)
}
if {[info exists ::env(UTILIZATION_TOLERANCE_PCT)]} {
  set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
}

# standard cells and macros over the core, with taps, end caps, fill and decap
# left out as in the floorplan sizing
proc utilization {file} {
  if {![file exists $file]} {
    error "there is no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set cell_area 0.0
  set macro_area 0.0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    switch -- [$master getType] {
      CORE - CORE_TIEHIGH - CORE_TIELOW {
        set cell_area [expr {$cell_area + $area}]
      }
      BLOCK {
        set macro_area [expr {$macro_area + $area}]
      }
      default {
        set other_area [expr {$other_area + $area}]
      }
    }
  }
  if {$core_area <= 0} {
    error "$file has no core area"
  }
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "%s: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%% (taps, fill and decap %.1f um2 left out)" \
    $file $cell_area $macro_area $core_area $percent $other_area]
  odb::dbDatabase_destroy $db
  return $percent
}

set final [utilization $database]
puts [format "utilization of the database given: %.2f%% (for information)" $final]

set start [utilization $floorplan]
if {abs($start - $target) <= $tolerance} {
  puts [format "utilization at floorplan: %.2f%%, limit %s%% within %s points PASS" $start $target $tolerance]
} else {
  puts [format "utilization at floorplan: %.2f%%, limit %s%% within %s points FAIL" $start $target $tolerance]
  exit 1
}
