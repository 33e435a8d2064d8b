# ============================================================================
# finish.tcl
# Fill, final database and DEF, timing on extracted wires
# ============================================================================

set input $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
source flow/read_corners.tcl
source flow/stage_figures.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every site of every row is taken by a cell, a tap or fill
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr placed_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$placed_area != $row_area} {
  error "cells cover [expr {100.0 * $placed_area / $row_area}] % of the rows"
}

write_db  $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef

set reports $::env(REPORTS_DIR)
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

write_stage_figures final "final"
