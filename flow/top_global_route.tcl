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

# ----------------------------------------------------------------------------
# Sample outputs
# ----------------------------------------------------------------------------
# Their budget counts from the mean arrival of the whole module, which the
# tiles' registers set in flat timing, about 45 ps before the top's own
# registers, where the top's constraints count from (run 26). P2 has no skew
# to give, so its output paths take a faster Vt up to that margin.
source flow/vt_repair.tcl
global_route -start_incremental
repair_by_vt $::env(VT_MARGIN_OUTPUTS) 1 6 -to [get_ports smp_*]
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
step "Sample outputs in faster Vt"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, so no repair after placement
# sees the slews of its tree, and the tile's scan_en pin of release 3.0 loads
# its driver about twice as much as 2.0's (18.6 fF at SS). With the case
# lifted, each buffer of the tree whose loads exceed the target slew takes the
# next larger buffer. repair_design is not used, because on the whole top it
# also buffers the long wires and the nets into the tiles, and lost 155 ps.
proc larger_buffer {name} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> kind drive fast suffix]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set best ""
  foreach lib_cell [get_lib_cells -quiet */${kind}x*$suffix] {
    set other [get_name $lib_cell]
    if {![regexp "^${kind}x\\d+f?$suffix\$" $other] || [get_property $lib_cell dont_use]} continue
    set other_area [get_property $lib_cell area]
    if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

proc scan_enable_drivers {} {
  set drivers {}
  set nets [list [get_nets -of_objects [get_ports scan_en]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV)x} [get_property $cell ref_name]]} continue
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend drivers $output
      lappend nets [get_nets -of_objects $output]
    }
  }
  return $drivers
}

proc worst_load_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set resized 0
foreach driver [scan_enable_drivers] {
  set cell [get_cells -of_objects $driver]
  while {[worst_load_slew $driver] > $::env(SCAN_ENABLE_SLEW)} {
    set larger [larger_buffer [get_property $cell ref_name]]
    if {$larger eq ""} {
      error "[get_full_name $cell] has no larger buffer for its [worst_load_slew $driver] ps"
    }
    replace_cell $cell $larger
    incr resized
  }
}
puts "Scan enable buffers made larger: $resized"
set_case_analysis 0 [get_ports scan_en]
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
step "Scan enable repaired"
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
