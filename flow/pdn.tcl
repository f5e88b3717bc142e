add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 2 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# one pitch serves every cut layer of the stack, so it is set by V8 (40 nm cuts,
# 57 nm spacing); two cuts leave most M3, M5 and M7 tracks under a strap free
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.1

# memories
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $memory_masters [$master getName]] < 0} {
    lappend memory_masters [$master getName]
  }
}

# M8 stays over the memories, because a wide M8 strap over the rows would block
# the opposite net's rail stacks along its whole length
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid memories -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 1
add_pdn_connect -grid memories -layers {M4 M5}
# five rows keep the M6 landing pads under the 0.64 um maximum width
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
# at the default 97 nm pitch the V8 cuts fall off the 1 nm manufacturing grid
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114
