# ============================================================================
# place.tcl
# Placement with scan chains stitched by location
# ============================================================================

set input $::env(RESULTS_DIR)/scan.odb
source flow/read_design.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# First placement, for the order of the chains
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Spare clusters, fixed ahead of repair
source flow/spares.tcl

# Buffer trees on scan enable, reset and other wide nets
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The cells of failing paths move to LVT and then to SLVT, which costs no
# area. Repair then sizes in RVT and LVT, and SLVT is allowed again on the
# cells of the paths that still fail, which keeps its share of the cells small.
source flow/vt_repair.tcl
proc record {channel step} {
  puts $channel [format "%-30s %10.1f %12.1f" $step [worst_slack -max] [total_negative_slack -max]]
}

report_checks -path_delay max -group_path_count 500 -format json > $::env(REPORTS_DIR)/place_unrepaired.json

set steps [open $::env(REPORTS_DIR)/place_repair.txt w]
puts $steps [format "%-30s %10s %12s" Step "WNS (ps)" "TNS (ps)"]
record $steps "Placed"

repair_by_vt $::env(VT_MARGIN_PLACE) 0
record $steps "Moved to LVT"
repair_by_vt $::env(VT_MARGIN_PLACE) 1
port_clock_gates_to_slvt
record $steps "Moved to SLVT"

repair_timing -setup
record $steps "Repaired in RVT and LVT"

unset_dont_use $::env(REPAIR_ONLY_CELLS)
source $::env(SLVT_REPAIR_TCL)
record $steps "Repaired with SLVT"
close $steps

detailed_placement
improve_placement
check_placement -verbose
write_spare_report $::env(REPORTS_DIR)/spares.txt
source scripts/spare_reach.tcl
check_spare_reach $::env(REPORTS_DIR)/spares.txt $::env(SPARE_REACH_LIMIT)

write_db  $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
