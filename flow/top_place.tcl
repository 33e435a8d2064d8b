# ============================================================================
# top_place.tcl
# Placement of the top with its scan chains
# ============================================================================

set input $::env(RESULTS_DIR)/scan.odb
source flow/read_design.tcl

set block [ord::get_db_block]

# Nets from the switched tiles to their clamps, kept free of repeaters
set clamp_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]

# First placement, for the order of the chains
global_placement -density $::env(PLACE_DENSITY)
source flow/top_scan_stitch.tcl

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# Port buffers are kept from repair, which would otherwise rebuffer a port
# net and later remove the new buffer, leaving a port wired straight to a
# register (mgmt_sw_off_ack into its synchronizer)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
      $inst setDoNotTouch 1
    }
  }
}

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Spare clusters and revision ties, fixed ahead of repair. Global placement
# leaves some registers over the macros, so the clusters are sited on a
# legalized placement.
detailed_placement
source flow/spares.tcl
source flow/top_revision_ties.tcl

# Scan enable is held at 0 by case analysis in the functional constraints,
# so its tree is built only when repair is told to take such ports too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The cells of failing paths move to LVT and then to SLVT, which costs no
# area. Repair then sizes in RVT and LVT, and SLVT is allowed again only on
# the few cells of the paths that still fail.
source flow/vt_repair.tcl
set steps [open $::env(REPORTS_DIR)/place_repair.txt w]
puts $steps [format "%-30s %10s %12s" Step "WNS (ps)" "TNS (ps)"]
puts $steps [format "%-30s %10.1f %12.1f" "Placed" [worst_slack -max] [total_negative_slack -max]]

repair_by_vt $::env(VT_MARGIN_PLACE) 0
puts $steps [format "%-30s %10.1f %12.1f" "Moved to LVT" [worst_slack -max] [total_negative_slack -max]]
repair_by_vt $::env(VT_MARGIN_PLACE) 1
puts $steps [format "%-30s %10.1f %12.1f" "Moved to SLVT" [worst_slack -max] [total_negative_slack -max]]

repair_timing -setup
puts $steps [format "%-30s %10.1f %12.1f" "Repaired in RVT and LVT" [worst_slack -max] [total_negative_slack -max]]

unset_dont_use $::env(REPAIR_ONLY_CELLS)
repair_timing -setup -few_cells
puts $steps [format "%-30s %10.1f %12.1f" "Repaired with SLVT" [worst_slack -max] [total_negative_slack -max]]
close $steps

detailed_placement
improve_placement
source flow/spares_reach.tcl
reach_moved_registers
check_placement -verbose

# Each clamp net still joins one tile pin to one clamp, and each clamp stands
# where the floorplan put it.
foreach net $clamp_nets {
  set masters [lsort [lmap pin [$net getITerms] { [[$pin getInst] getMaster] getName }]]
  if {$masters ne [lsort [list $::env(CLAMP_CELL) $::env(TILE_MASTER)]] || [llength [$net getBTerms]]} {
    error "[$net getName] joins [join $masters {, }] after repair"
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
      error "clamp [$inst getName] was moved"
    }
  }
}

write_spare_report $::env(REPORTS_DIR)/spares.txt
write_revision_report $::env(REPORTS_DIR)/spares.txt
source scripts/spare_reach.tcl
check_spare_reach $::env(REPORTS_DIR)/spares.txt $::env(SPARE_REACH_LIMIT)

write_db  $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
