# ============================================================================
# save_picture.tcl
# Picture of the placed layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/place.def

# Supply nets hidden, so that the cells show
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/place.png
