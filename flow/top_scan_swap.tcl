# ============================================================================
# top_scan_swap.tcl
# Flops of the top swapped for scan flops
# ============================================================================

set input $::env(RESULTS_DIR)/pdn.odb
source flow/read_design.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNx<n> has the twin SDFHx<n> with the same D, CLK and QN pins, but
# a master only changes between cells of equal pins, so each flop is made
# again under its own name. Synchronizer flops keep their master, since no
# chain may end on a first stage or capture an asynchronous input.
set swapped 0
set synchronizers 0
set without_twin {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst   [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {![regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} {
    lappend without_twin "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
if {[llength $without_twin]} {
  error "flops without a scan twin: [join $without_twin {, }]"
}

set summary [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $summary [format "%-28s %d" "Flops swapped" $swapped]
puts $summary [format "%-28s %d" "Synchronizer flops kept" $synchronizers]
puts $summary [format "%-28s %d" "Scan enable loads" [llength [$scan_enable getITerms]]]
close $summary

write_db $::env(RESULTS_DIR)/scan.odb
