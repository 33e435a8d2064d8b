# ============================================================================
# read_design.tcl
# Technology, cells, constraints and one stage's design
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $input
}

if {![info exists sdc]} {
  set sdc $::env(SDC_FILE)
}
read_sdc $sdc
source $::env(SET_RC_TCL)

# SLVT stays barred until timing repair asks for it.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_ONLY_CELLS)
