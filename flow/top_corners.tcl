# ============================================================================
# top_corners.tcl
# Top design read with its timing corners
# ============================================================================

define_corners {*}$::env(TOP_CORNERS)

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
foreach corner $::env(TOP_CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $input

# Once the tree stands, the port budgets count from the mean arrival at the
# registers, which the constraints find only with this flag set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(SET_RC_TCL)

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_ONLY_CELLS)
