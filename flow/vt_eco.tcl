# ============================================================================
# vt_eco.tcl
# Faster Vt on the routed layout's failing paths
# ============================================================================

# A swap between RVT, LVT and SLVT keeps the footprint and the pins, so the
# routed wires stand as they are and no routing follows. Hold is not
# repaired after this, so a swap that takes a hold path below the margin is
# taken back.
set input $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
source flow/stage_figures.tcl
source flow/vt_repair.tcl
read_spef $::env(RESULTS_DIR)/route.spef

set steps [open $::env(REPORTS_DIR)/eco_steps.txt w]
proc record {channel step} {
  puts $channel [format "%-30s %10.1f %12.1f %10.1f" $step [worst_slack -max] [total_negative_slack -max] \
                   [worst_slack -min]]
}
puts $steps [format "%-30s %10s %12s %10s" Step "WNS (ps)" "TNS (ps)" "Hold WNS"]
record $steps "Routed"

repair_by_vt $::env(VT_MARGIN_ECO) 1
record $steps "Moved to faster Vt"

undo_vt_on_hold $::env(HOLD_MARGIN)
record $steps "Hold kept"
close $steps

write_db $::env(RESULTS_DIR)/eco.odb
write_stage_figures eco "routed, Vt changed" [list "Cells changed" [llength $::vt_swaps]]
