# detailed routing and fill after the timing repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repair.odb 5_eco_repair.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
