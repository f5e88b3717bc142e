set database build/flow/results/asap7/turmeric/base/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set limit 25.0
if {[info exists ::env(SLVT_MAX_PCT)]} {
  set limit $::env(SLVT_MAX_PCT)
}

read_db $database
set block [ord::get_db_block]

# fill, decap (CORE_SPACER), taps and end caps carry no logic, and the flow
# fills with cells of every flavour, so they are counted apart
set logic 0
set logic_slvt 0
set physical 0
set physical_slvt 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] && ![string match ENDCAP* $type]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set slvt [string match *_ASAP7_75t_SL [$master getName]]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr logic
    incr logic_slvt $slvt
  } else {
    incr physical
    incr physical_slvt $slvt
  }
}

set all [expr {$logic + $physical}]
set all_slvt [expr {$logic_slvt + $physical_slvt}]
puts "database: $database"
puts "standard cells not placed, left out: $unplaced"
puts "fill, decap, tap and end cap cells, left out of the share: $physical, $physical_slvt of them slvt"
if {$all > 0} {
  puts [format "all placed standard cells: %d of %d slvt, %.2f%% (for information)" $all_slvt $all [expr {100.0 * $all_slvt / $all}]]
}
if {$logic == 0} {
  puts "slvt share: no placed logic cells found, limit at most $limit% FAIL"
  exit 1
}
set share [expr {100.0 * $logic_slvt / $logic}]
if {$share <= $limit} {
  puts [format "slvt share: %d of %d logic cells, %.2f%%, limit at most %s%% PASS" $logic_slvt $logic $share $limit]
} else {
  puts [format "slvt share: %d of %d logic cells, %.2f%%, limit at most %s%% FAIL" $logic_slvt $logic $share $limit]
  exit 1
}
