# ============================================================================
# top_picture.tcl
# Picture of the placed or the routed top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE).def

# Cells and straps are drawn only where they span a pixel or more. The placed
# top is drawn at 0.12 um a pixel, about 3000 pixels wide, and the routed top
# at 0.45 um, about 800 pixels for the README.
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(REPORTS_DIR)/$::env(PICTURE).png
