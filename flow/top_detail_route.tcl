# ============================================================================
# top_detail_route.tcl
# Detailed route with its checks
# ============================================================================

set ::clock_tree_built 1
set input $::env(RESULTS_DIR)/global_route.odb
source flow/top_corners.tcl
source flow/top_clamp_check.tcl
source flow/top_summary.tcl

set block [ord::get_db_block]
set clamp_nets [check_clamp_nets]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The router writes its report only where markers are left.
set router_violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_file [open $reports/route_drc.rpt]
  set router_violations [llength [regexp -all -inline -line {^violation type} [read $drc_file]]]
  close $drc_file
}
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set clamp_count [check_clamp_nets]
if {$clamp_count != $clamp_nets} {
  error "$clamp_count clamp nets after routing, $clamp_nets before"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(RESULTS_DIR)/route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef

write_stage_summary $reports/route_summary.txt "detailed route" [list \
  "Router violations"     $router_violations \
  "Antenna violations"    $antennas \
  "Unrouted nets"         $unrouted \
  "Clamp nets kept"       $clamp_count]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_hold.txt

if {$router_violations || $antennas || $unrouted} {
  file rename -force $::env(RESULTS_DIR)/route.odb $::env(RESULTS_DIR)/route_faulty.odb
  error "$router_violations router violations, $antennas antenna violations, $unrouted unrouted nets"
}
