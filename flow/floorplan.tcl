# macros go down before the tie cells are repaired, so that ties land beside their pins
set flow_dir [file dirname [info script]]
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
