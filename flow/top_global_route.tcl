# ============================================================================
# top_global_route.tcl
# Global route, repair on its wires, and fill
# ============================================================================

set ::clock_tree_built 1
set input $::env(RESULTS_DIR)/cts.odb
source flow/top_corners.tcl
source flow/top_clamp_check.tcl
source flow/top_summary.tcl
source flow/power_recovery.tcl

set block [ord::get_db_block]
set clamp_nets [check_clamp_nets]

# Spare flops are on the clock tree now and are kept from repair from here on
foreach inst [$block getInsts] {
  if {[string match spare\[0-9\]\[0-9\]_flop* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------
# A fresh route of the repaired netlist lengthens some nets again, so route
# and repair alternate until timing is met on a fresh route, four times at
# most. The last fresh route gives the congestion figures. With the spare
# clusters the third fresh route still read -20.3 ps and one track of
# overflow in the north-east corner, the fourth -3.1 ps and none, and the
# detailed route then met setup with 14.7 ps to spare.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

set steps [open $::env(REPORTS_DIR)/global_route_repair.txt w]
proc step {label} {
  set row [list $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  puts $::steps [format "%-30s %10.1f %12.1f %10.1f %12.1f" {*}$row]
}
puts $steps [format "%-30s %10s %12s %10s %12s" Step "WNS (ps)" "TNS (ps)" "Hold WNS" "Hold TNS"]

# Hold of the symbol ports as at the clock tree. The placement read their
# hold about 5 ps above the routed value, and up to 20 ps on the longest
# input wires, so it is repaired again on the global route's wires.
source flow/symbol_hold.tcl

proc repair_hold {} {
  set_false_path -hold -from [get_ports sym_*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  unset_path_exceptions -hold -from [get_ports sym_*]
  repair_symbol_hold
}

for {set round 1} {1} {incr round} {
  tee -variable route_log [list global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose]
  if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log \
          -> resource demand usage overflow_h overflow_v overflow]} {
    error "no congestion report in the global route log"
  }
  estimate_parasitics -global_routing
  step "Routed, round $round"
  if {($round == 4) || ([worst_slack -max] >= 0 && [worst_slack -min] >= 0)} break

  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_hold
  if {[worst_slack -max] < 0} {
    unset_dont_use $::env(REPAIR_ONLY_CELLS)
    source $::env(SLVT_REPAIR_TCL)
    set_dont_use $::env(REPAIR_ONLY_CELLS)
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  step "Repaired, round $round"
}

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# Setup slack beyond the margin goes to power, by Vt alone. Smaller cells on
# the long nets of the top lost 28 ps of setup to the hold repair after them,
# and repair_design there buffered 1,560 nets for edges that no limit
# asks for, losing 280 ps, so neither runs here.
global_route -start_incremental
recover_power_by_vt $::env(POWER_RECOVERY_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
step "Power recovered"
close $steps

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers go in ahead of detailed routing, so the router sees their metal.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set clamp_count [check_clamp_nets]
if {$clamp_count != $clamp_nets} {
  error "$clamp_count clamp nets after repair, $clamp_nets before"
}

write_stage_summary $::env(REPORTS_DIR)/global_route_summary.txt "global route" [list \
  "Route usage, overflow (most H, V)" "$usage %, $overflow ($overflow_h, $overflow_v)" \
  "Antenna violations" [check_antennas] \
  "Clamp nets kept" $clamp_count]

if {$overflow > 0} {
  error "global route left an overflow of $overflow"
}

write_db $::env(RESULTS_DIR)/global_route.odb
