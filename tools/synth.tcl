# ============================================================================
# synth.tcl
# Synthesis of one level to the slow corner
# ============================================================================

set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SYNTH_LEF_FILES)
set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check of sign-off can pair every register with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Instantiated clock gates and clamps stay as written.
set kept [get_cells -hierarchical -quiet -filter $::env(SYNTH_KEEP_CELLS)]
if {[llength $kept]} {
  set_dont_touch $kept
}
puts "Kept cells: [llength $kept]"

# The late derate of each level's settings; above the constraints' 1.05 it
# leaves room for what placement loses.
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -net_delay

synthesize -effort high {*}$::env(SYNTH_OPTIONS)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results             > $reports/synth_results.txt
report_cell_usage -flat    > $reports/synth_cells.txt
report_estimate            > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_paths.txt
write_netlist $results/synth.v
