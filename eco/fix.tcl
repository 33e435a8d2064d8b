# ============================================================================
# fix.tcl
# Metal-only fix 1.3 on the release 1.2 top
# ============================================================================

set ::clock_tree_built 1
set eco   $::env(ECO_DIR)
set input $eco/start.odb
source flow/top_corners.tcl
source flow/route_checks.tcl
source flow/top_summary.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $eco/reports
file mkdir $reports

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pins {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {hypot($ax - $bx, $ay - $by) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Cone of the WAKE terminal count
# ----------------------------------------------------------------------------
# Instance names keep the netlist's escaped brackets. The sequencer's count
# flops drive QN, so each count[k] net below is the
# inverse of bit k. In release 1.2 the WAKE exit reads an AND3 of three
# terms: bits 9, 8 low with bits 1, 0 high; bits 3 to 0 high; and bits 7 to
# 4 low, the AND4 of their QN nets. Bits 7 to 0 all high come from the
# incrementer as the OR3 of inverted bits (high unless all eight are set).
# The fix feeds the AND3 the inverse of that OR3 in place of the AND4, so
# that it ends WAKE at 255 where it ended it at 15.
foreach inst [$block getInsts] {
  if {[regexp {^u_power_seq\.count\\\[([0-9])\\\]} [$inst getName] -> bit]} {
    set count_flop($bit) $inst
  }
}

proc count_net {bit} {
  if {![info exists ::count_flop($bit)]} {
    error "no flop of u_power_seq.count\[$bit\]"
  }
  return [[$::count_flop($bit) findITerm QN] getNet]
}

# Repair buffers stand on some of the count nets, so inputs are traced back
# through buffers to their source.
proc source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc input_sources {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sources [source_net [$iterm getNet]]
    }
  }
  return $sources
}

set upper_low_nets [lsort [lmap bit {4 5 6 7} { count_net $bit }]]
set old_terms {}
set low_full_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match AND4x* $master] && [lsort [input_sources $inst]] eq $upper_low_nets} {
    lappend old_terms [output_net $inst]
  }
  if {[string match OR3x* $master]} {
    set sources [input_sources $inst]
    if {[lsearch $sources [count_net 7]] >= 0 && [lsearch $sources [count_net 6]] >= 0} {
      lappend low_full_nets [output_net $inst]
    }
  }
}
if {[llength $old_terms] != 1 || [llength $low_full_nets] != 1} {
  error "[llength $old_terms] AND4 of count bits 7 to 4 low and [llength $low_full_nets] OR3 of inverted bits 7 and 6, one each expected"
}
set old_term [lindex $old_terms 0]
set low_full [lindex $low_full_nets 0]

set terminal_pins [lmap iterm [input_pins $old_term] {
  if {![string match AND3x* [[[$iterm getInst] getMaster] getName]]} continue
  set iterm
}]
if {[llength $terminal_pins] != 1} {
  error "[llength $terminal_pins] AND3 loads of [$old_term getName], one expected"
}
set terminal_pin  [lindex $terminal_pins 0]
set terminal_gate [$terminal_pin getInst]
puts "WAKE terminal count: [pin_name $terminal_pin] on [$old_term getName], count\[7:0\] not all ones on [$low_full getName]"

# ----------------------------------------------------------------------------
# Spare inverter
# ----------------------------------------------------------------------------
# The nearest unused INVx2 of a cluster, its input on the cluster's tie and
# its output unloaded
set spare NULL
set spare_distance 1e9
foreach inst [$block getInsts] {
  if {![string match spare\[0-9\]\[0-9\]_inverter* [$inst getName]]} continue
  set out [output_net $inst]
  if {$out ne "NULL" && [llength [input_pins $out]]} continue
  if {![string match *_tie_low_net [[[$inst findITerm A] getNet] getName]]} continue
  set distance [distance_um $inst $terminal_gate]
  if {$distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
  }
}
if {$spare eq "NULL"} {
  error "no free spare inverter"
}
set spare_tie [[$spare findITerm A] getNet]
set spare_out [output_net $spare]
set low_full_driver [[$low_full getFirstOutput] getInst]
puts [format "spare used: %s (%s), %.2f um from %s, %.2f um from %s, the driver of %s" [$spare getName] \
  [[$spare getMaster] getName] $spare_distance [$terminal_gate getName] [distance_um $spare $low_full_driver] \
  [$low_full_driver getName] [$low_full getName]]

# ----------------------------------------------------------------------------
# Revision bit 0
# ----------------------------------------------------------------------------
# 0x12 becomes 0x13: the gate that reads bit 0 moves from the TIELO net to
# the TIEHI net beside it.
foreach side {high low} {
  set tie_net($side) [find_net "u_status.g_revision\\\[0\\\].tie_$side"]
}
set revision_pins [input_pins $tie_net(low)]
if {[llength $revision_pins] != 1 || [llength [input_pins $tie_net(high)]]} {
  error "bit 0 is not read from its TIELO net alone"
}
set revision_pin [lindex $revision_pins 0]
puts "revision bit 0: [pin_name $revision_pin] moves from [$tie_net(low) getName] to [$tie_net(high) getName]"

# ----------------------------------------------------------------------------
# Cells and wires before the edits
# ----------------------------------------------------------------------------
# Each cell by master and place, fill included, and each signal net by the
# length and box of its wire, for the change figures at the end
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set state [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $state
}

set cells_before [cell_state]
set wires_before [wire_state]

# ----------------------------------------------------------------------------
# Net edits
# ----------------------------------------------------------------------------
global_route -start_incremental

$spare setDoNotTouch 0

# The spare's output gets a net of its own, named for what it now carries
if {$spare_out eq "NULL"} {
  set spare_out [odb::dbNet_create $block u_power_seq.count_low_all_ones]
  [$spare findITerm Y] connect $spare_out
}

set edited [list $old_term $low_full $spare_tie $spare_out $tie_net(low) $tie_net(high)]
foreach net $edited {
  $net setDoNotTouch 0
}

[$spare findITerm A] disconnect
[$spare findITerm A] connect $low_full
$terminal_pin disconnect
$terminal_pin connect $spare_out

$revision_pin disconnect
$revision_pin connect $tie_net(high)

$spare setDoNotTouch 1
foreach net [list $spare_tie $spare_out $tie_net(low) $tie_net(high)] {
  $net setDoNotTouch 1
}

foreach net $edited {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

# Edited nets and the gates that the edits reach, one name a line, for the
# picture and the change list
set edits [open $reports/edits.txt w]
foreach net $edited {
  puts $edits "net  [$net getName]"
}
foreach inst [list $spare $terminal_gate $low_full_driver [$revision_pin getInst]] {
  puts $edits "gate [$inst getName]"
}
close $edits

set waiting [lsort [unrouted_nets]]
puts "unrouted before the route: $waiting"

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
  write_db $eco/final_faulty.odb
  error "$markers router violations, [llength $unrouted] unrouted nets, $antennas antenna violations"
}

# Change figures against the start, as sign-off's frozen check names them
set cells_after [cell_state]
set change [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0]
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr change cells_removed
    continue
  }
  set after [dict get $cells_after $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    dict incr change cells_resized
  }
  if {[lrange $before 1 2] ne [lrange $after 1 2]} {
    dict incr change cells_moved
  }
}
dict for {name after} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr change cells_added
  }
}
set rerouted {}
dict for {name after} [wire_state] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $after} {
    lappend rerouted $name
  }
}
dict set change nets_rerouted [llength $rerouted]
dict for {figure value} $change {
  puts "change $figure $value"
}
puts "rerouted nets: [lsort $rerouted]"

# Written ahead of extraction, which drops the router's patches
write_db  $eco/final.odb
write_def $eco/final.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/final.spef
read_spef $eco/final.spef

set paths [open $reports/spare_paths.txt w]
foreach corner {SS FF} {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through [$spare getName]/Y -path_delay $delay -corner $corner] 0]
    puts $paths [format "%-6s %-5s slack %8.1f ps  from %s  to %s" $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $paths
report_checks -through [$spare getName]/Y -path_delay max -corner SS -format full_clock_expanded > $reports/spare_setup_SS.rpt
report_checks -through [$spare getName]/Y -path_delay min -corner FF -format full_clock_expanded > $reports/spare_hold_FF.rpt

proc wire_um {net} {
  expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

write_stage_summary $reports/fix_summary.txt "metal-only fix 1.3" [list \
  "Spare used"                [$spare getName] \
  "Spare to the AND3 (um)"    [format %.2f $spare_distance] \
  "Moved gate inputs"         "[pin_name $terminal_pin], [pin_name $revision_pin]" \
  "Connected spare input"     "[$spare getName]/A" \
  "Nets edited"               [join [lmap net $edited { $net getName }] ", "] \
  "Wire of the new term (um)" [format %.1f [wire_um $spare_out]] \
  "Router violations"         $markers \
  "Antenna violations"        $antennas \
  "Unrouted nets"             [llength $unrouted] \
  "Cells added, removed"      "[dict get $change cells_added], [dict get $change cells_removed]" \
  "Cells resized, moved"      "[dict get $change cells_resized], [dict get $change cells_moved]" \
  "Nets rerouted"             [dict get $change nets_rerouted]]
