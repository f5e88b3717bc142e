add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and vertical M9 straps
# a strap of each net every 8 um crosses every row segment beside the macros and
# every memory, down to the 8.36 um wide register files
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 2 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# two cuts per stack keep most of the vertical M3, M5 and M7 tracks under a strap
# free; the 78 nm cut pitch meets the V6 spacing rule
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.078

# memories
# horizontal M8 runs only over the memories, because over cell rows it would cut
# the rails' via stacks to M9
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 1
add_pdn_connect -grid memories -layers {M4 M8} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114
