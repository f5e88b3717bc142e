# transmit banks first, so that the chains follow their final places
set flow_dir [file dirname [info script]]
source $flow_dir/transmit_banks.tcl
source $flow_dir/scan_stitch.tcl
