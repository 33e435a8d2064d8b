# ============================================================================
# read_corners.tcl
# Technology, slow and fast cells, constraints and a saved stage
# ============================================================================

define_corners slow fast

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $input
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_ONLY_CELLS)
