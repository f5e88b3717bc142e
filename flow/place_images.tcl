set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(IMAGE_DATABASE)]} {
  set database $::env(IMAGE_DATABASE)
}
read_db $database

# the straps hide the cells, so the placement view leaves out M8 and M9
save_image -width 2400 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(REPORTS_DIR)/place.png
save_image -width 2400 -display_option {{Heat Maps/Placement Density} true} \
  $::env(REPORTS_DIR)/place_density.png
save_image -width 2400 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(REPORTS_DIR)/place_congestion.png
