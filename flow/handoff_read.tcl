# ============================================================================
# handoff_read.tcl
# Cells, one corner's Liberty and a level for handoff
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

switch -- [file extension $input] {
  .v {
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }
  .def {
    read_def $input
  }
  default {
    read_db $input
  }
}
