# ============================================================================
# top_metal_demo.tcl
# Revision bit flipped in metal on a top copy
# ============================================================================

set ::clock_tree_built 1
set metal $::env(METAL_DIR)
set input $metal/start.odb
source flow/top_corners.tcl
source flow/route_checks.tcl
source flow/top_summary.tcl

set block [ord::get_db_block]
set bit $::env(METAL_BIT)
set reports $metal/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Tie nets of the bit
# ----------------------------------------------------------------------------
# The tie net that holds the bit's gate input is the one in use, and the
# other tie's net must have no load.
proc gate_inputs {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }
}

foreach side {high low} {
  set name "u_status.g_revision\\\[$bit\\\].tie_$side"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[llength [$net getBTerms]]} {
    error "$name reaches a port"
  }
  set tie_net($side) $net
  set loads($side) [gate_inputs $net]
}

if {[llength $loads(high)] + [llength $loads(low)] != 1} {
  error "bit $bit: [llength $loads(high)] gate inputs on tie_high and [llength $loads(low)] on tie_low, one expected"
}
if {[llength $loads(low)]} {
  set from $tie_net(low)
  set to   $tie_net(high)
} else {
  set from $tie_net(high)
  set to   $tie_net(low)
}
set gate_pin [lindex [concat $loads(high) $loads(low)] 0]
set gate_pin_name "[[$gate_pin getInst] getName]/[[$gate_pin getMTerm] getName]"
puts "bit $bit: $gate_pin_name moves from [$from getName] to [$to getName]"

# ----------------------------------------------------------------------------
# Net edit
# ----------------------------------------------------------------------------
global_route -start_incremental

# The revision nets are dont_touch from placement on, so the edit lifts it
# for the move alone
foreach net [list $from $to] {
  $net setDoNotTouch 0
}
$gate_pin disconnect
$gate_pin connect $to
foreach net [list $from $to] {
  $net setDoNotTouch 1
}

foreach net [list $from $to] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

# The check of unrouted nets must see the moved input's new net now.
set waiting [unrouted_nets]
if {$waiting ne [list [$to getName]]} {
  error "unrouted before the route: [llength $waiting] nets ([lrange $waiting 0 4]), only [$to getName] expected"
}
puts "unrouted before the route, as it must be: $waiting"

# ----------------------------------------------------------------------------
# Detailed route and checks
# ----------------------------------------------------------------------------
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [count_markers $reports/route_drc.rpt]
}
set unrouted [unrouted_nets]
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

if {$markers || [llength $unrouted] || $antennas} {
  write_db $metal/final_faulty.odb
  error "$markers router violations, [llength $unrouted] unrouted nets, $antennas antenna violations"
}

# Written ahead of extraction, which drops the router's patches
write_db  $metal/final.odb
write_def $metal/final.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $metal/final.spef
read_spef $metal/final.spef

set dbu [$block getDbUnitsPerMicron]
write_stage_summary $reports/metal_summary.txt "metal edit of revision bit $bit" [list \
  "Moved gate input"          $gate_pin_name \
  "Net left"                  [$from getName] \
  "Net taken"                 [$to getName] \
  "Wire of the net taken (um)" [format %.1f [expr {double([[$to getWire] getLength]) / $dbu}]] \
  "Router violations"         $markers \
  "Antenna violations"        $antennas \
  "Unrouted nets"             [llength $unrouted]]
