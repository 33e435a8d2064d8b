# ============================================================================
# save_picture.tcl
# Picture of the layout at one stage
# ============================================================================

set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# Supply nets hidden, so that the cells show
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/$stage.png
