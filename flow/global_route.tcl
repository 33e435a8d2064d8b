# ============================================================================
# global_route.tcl
# Global routes and repair on their wires
# ============================================================================

set input $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
source flow/stage_figures.tcl
source flow/power_recovery.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

# Spare flops are on the clock tree now and are kept from repair from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare\[0-9\]\[0-9\]_flop* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set unrepaired_wns [worst_slack -max -corner slow]

global_route -start_incremental
repair_design
source flow/vt_repair.tcl
repair_by_vt $::env(VT_MARGIN_CTS) 1
repair_timing -setup

unset_dont_use $::env(REPAIR_ONLY_CELLS)
source $::env(SLVT_REPAIR_TCL)
set_dont_use $::env(REPAIR_ONLY_CELLS)

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Setup slack beyond the margin goes to power. Smaller cells may break slew
# and load limits, and hold is repaired again on the slower cells.
recover_power_by_vt $::env(POWER_RECOVERY_MARGIN)
recover_power_by_size $::env(POWER_RECOVERY_MARGIN)
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the repaired netlist
# ----------------------------------------------------------------------------
# They are routed again from scratch, so that the congestion report covers
# every net.
tee -variable route_log [list global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose]
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log \
        -> resource demand usage overflow_h overflow_v overflow]} {
  error "no congestion report in the global route log"
}

estimate_parasitics -global_routing
write_stage_figures global_route "global route" [list \
  "Setup WNS at SS before repair (ps)" [format %.1f $unrepaired_wns] \
  "Route usage, overflow (H/V)"        "$usage %, $overflow ($overflow_h / $overflow_v)"]

write_db $::env(RESULTS_DIR)/grt.odb
