set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(IMAGE_DATABASE)]} {
  set database $::env(IMAGE_DATABASE)
}
read_db $database

# the whole layout, and one without the straps so that cells and signal
# wiring show
save_image -width 1600 $::env(REPORTS_DIR)/final.png
save_image -width 1600 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(REPORTS_DIR)/final_signals.png
save_image -width 1600 -display_option {{Heat Maps/Placement Density} true} \
  $::env(REPORTS_DIR)/final_density.png
