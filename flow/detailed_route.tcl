# ============================================================================
# detailed_route.tcl
# Detailed routes on the global guides
# ============================================================================

set input $::env(RESULTS_DIR)/grt.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
source flow/stage_figures.tcl
source flow/route_checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set markers_file $::env(REPORTS_DIR)/route_drc.rpt
detailed_route -output_drc $markers_file -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS_DIR)/route.odb

# ----------------------------------------------------------------------------
# Checks and timing on extracted wires
# ----------------------------------------------------------------------------
set markers  [count_markers $markers_file]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt]
set unrouted [unrouted_nets]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef

write_stage_figures detailed_route "detailed route" [list \
  "Router DRC markers"   $markers \
  "Antenna violations"   $antennas \
  "Unrouted nets"        [llength $unrouted]]

if {$markers || $antennas || [llength $unrouted]} {
  error "$markers router markers, $antennas antenna violations and [llength $unrouted] unrouted nets\
         ([lrange $unrouted 0 4])"
}
