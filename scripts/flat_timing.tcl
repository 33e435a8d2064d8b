# ============================================================================
# flat_timing.tcl
# Timing of the top with the tile netlists in place
# ============================================================================

# One session times one corner (SS or FF, as sign-off names its parasitics)
# in every mode. The tile is linked from its own netlist, with its parasitics
# at each of its instances, so paths inside the tiles and across their pins
# are timed together.
set corner     $::env(FLAT_CORNER)
set top_spef   $::env(FLAT_TOP_PARASITICS)/$corner.spef
set tile_spef  $::env(FLAT_TILE_PARASITICS)/$corner.spef
set tile_name  txs_tile
set top_name   txs_top

# ============================================================================
# Inputs
# ============================================================================

# Without parasitics of both levels the run would time ideal wires.
set missing {}
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $top_spef $tile_spef] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL flat timing at $corner cannot run, missing: [join $missing {, }]"
  exit 1
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# ============================================================================
# Modes
# ============================================================================

set summary [list [format "%-12s %-6s %12s %12s" Mode Corner "Setup (ps)" "Hold (ps)"]]
set hold_paths {}
set failed {}

foreach entry $::env(FLAT_MODES) {
  lassign [split $entry =] mode files

  # Linking again clears the constraints and parasitics of the last mode
  link_design $top_name
  set tiles [get_cells -filter "ref_name == $tile_name" *]
  if {![llength $tiles]} {
    error "no instance of $tile_name in $top_name"
  }
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }

  # Every driver with a load must have parasitics. A driver with no load, such
  # as an unused carry of an adder, has none in the SPEF and is let pass.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]]} {
      incr unannotated
    }
  }
  if {$unannotated} {
    puts "FAIL flat timing at $corner: $unannotated loaded drivers without parasitics in $mode"
    exit 1
  }

  # The layout has its clock trees, so port budgets count from the mean arrival
  set ::clock_tree_built 1
  foreach sdc [split $files ,] {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # The derates of the constraints apply early and late on one clock path
  # only in on-chip-variation analysis, which also removes the pessimism of
  # the path that launch and capture share, as sign-off does.
  set_operating_conditions -analysis_type on_chip_variation

  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  lappend summary [format "%-12s %-6s %12.1f %12.1f" $mode $corner $setup $hold]

  # Five worst hold paths of the mode, listed and then in full with both clock paths
  set ends [lrange [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
  lappend hold_paths "" "Worst hold paths in $mode at $corner" [format "%10s  %s" "Slack (ps)" "Startpoint -> endpoint"]
  foreach end $ends {
    lappend hold_paths [format "%10.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  foreach end $ends {
    with_output_to_variable text {
      report_checks -path_delay min -to [get_property $end endpoint] -format full_clock_expanded -digits 1
    }
    lappend hold_paths $text
  }
  if {$setup < 0 || $hold < 0} {
    lappend failed $mode
    report_checks -path_delay min_max -format full_clock -digits 1 > $::env(FLAT_REPORT).$mode.paths
  }
}
set report [open $::env(FLAT_REPORT) w]
puts $report [join $summary \n]
puts $report [join $hold_paths \n]
close $report
puts [join $summary \n]
if {[llength $failed]} {
  puts "FAIL flat timing at $corner: negative slack in [join $failed {, }]"
  exit 1
}
puts "PASS flat timing at $corner: no negative slack in any mode"
