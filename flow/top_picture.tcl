# ============================================================================
# top_picture.tcl
# Picture of the placed top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/place.def

# Cells and straps are drawn only where they span a pixel or more, so the
# die is drawn at 0.12 um a pixel, about 3000 pixels wide.
save_image -resolution 0.12 $::env(REPORTS_DIR)/place.png
