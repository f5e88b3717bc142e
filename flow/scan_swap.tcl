set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_swap.tcl: port scan_en has no net"
}

# ASAP7 has no scan twin of a flop with Q, so every flop must be a DFFHQN here
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    if {[regexp {^(DFF|SDF)} $name] && ![string match SDFH* $name]} {
      utl::error FLW 11 "scan_swap.tcl: [$inst getName] is a $name, which has no scan replacement"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flops replaced by SDFH scan flops"
