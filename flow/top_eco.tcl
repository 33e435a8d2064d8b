# ============================================================================
# top_eco.tcl
# Functional ECO of the routed top for the CLEAR command
# ============================================================================

set ::clock_tree_built 1
set input $::env(ECO_START_DIR)/final.odb
source flow/top_corners.tcl
source flow/top_clamp_check.tcl
source flow/top_summary.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set clamp_nets [check_clamp_nets]

# ----------------------------------------------------------------------------
# Paths before the change
# ----------------------------------------------------------------------------
# The decode lands beside the P1 flags, so the paths into them and into the
# drop statistics are written before and after.
set watched_ends {u_ingress.packet_bist* u_decoder.refusal_counted* u_decoder.drop_*}

proc report_watched {file} {
  set out [open $file w]
  foreach corner {SS FF} {
    foreach {delay label} {max setup min hold} {
      if {$corner eq "SS" && $delay eq "min"} continue
      if {$corner eq "FF" && $delay eq "max"} continue
      foreach pattern $::watched_ends {
        set pins [get_pins -quiet $pattern/D]
        if {![llength $pins]} {
          error "no register matches $pattern"
        }
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1] 0]
        puts $out [format "%-3s %-6s %-32s %8.1f  %s -> %s" $corner $label $pattern [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $out
}

read_spef $::env(ECO_START_DIR)/route.spef
report_watched $reports/eco_paths_before.txt
report_checks -to [get_pins u_ingress.packet_bist*/D] -path_delay max -corner SS -fields {slew cap fanout} \
  -digits 1 > $reports/eco_packet_bist_before.txt

# ----------------------------------------------------------------------------
# Registers by their RTL names
# ----------------------------------------------------------------------------
# Synthesis names a flop after its RTL bit and appends the flop type after a
# dollar sign. Names in the database keep the escapes of the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^([^$]+)\$_} $plain -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# The routed top has fill and decaps in every free site. A new cell takes the
# nearest run of fill in a row that is wide enough, and what is left of the
# fill it displaces is filled again with cells of the same Vt.
set fill_pattern {^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)$}
set site_width 54
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
}

proc row_orient {y x} {
  foreach row $::rows {
    lassign $row row_y orient x0 x1
    if {$row_y == $y && $x >= $x0 && $x < $x1} {
      return $orient
    }
  }
  error "no row at ($x, $y)"
}

set spans {}
proc find_spans {} {
  set by_row [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp $::fill_pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::spans {}
  dict for {y pieces} $by_row {
    set start -1
    set end -1
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x0 x1
      if {$x0 != $end} {
        if {$start >= 0} {
          lappend ::spans [list $y $start $end]
        }
        set start $x0
      }
      set end $x1
    }
    lappend ::spans [list $y $start $end]
  }
}

set fill_count 0
proc refill {y x0 x1 vt} {
  set masters {}
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  }
  set x $x0
  while {$x < $x1} {
    foreach master $masters {
      if {$x + [$master getWidth] <= $x1} break
    }
    set inst [odb::dbInst_create $::block $master eco_fill_[incr ::fill_count]]
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
  }
}

# Places inst at the free site nearest to (tx, ty), in um
set removed_fill {}
proc place_in_fill {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set tx [expr {round($tx * $::dbu)}]
  set ty [expr {round($ty * $::dbu)}]
  set best {}
  set best_cost {}
  foreach span $::spans {
    lassign $span y x0 x1
    if {$x1 - $x0 < $width} continue
    set x [expr {$x0 + $::site_width * round(double($tx - $width / 2 - $x0) / $::site_width)}]
    set x [expr {min(max($x, $x0), $x0 + $::site_width * (($x1 - $x0 - $width) / $::site_width))}]
    set cost [expr {abs($x + $width / 2 - $tx) + abs($y + 135 - $ty)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best [list $y $x]
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best y x

  # Displaced fill, and what is left of it on either side
  foreach fill [$::block getInsts] {
    if {![regexp $::fill_pattern [[$fill getMaster] getName] -> kind vt]} continue
    set box [$fill getBBox]
    if {[$box yMin] != $y || [$box xMax] <= $x || [$box xMin] >= $x + $width} continue
    lappend ::removed_fill [$fill getName]
    set left  [list [$box xMin] $x]
    set right [list [expr {$x + $width}] [$box xMax]]
    odb::dbInst_destroy $fill
    if {[lindex $left 1] > [lindex $left 0]} {
      refill $y {*}$left $vt
    }
    if {[lindex $right 1] > [lindex $right 0]} {
      refill $y {*}$right $vt
    }
  }
  $inst setOrient [row_orient $y $x]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  find_spans
  return [format "(%.3f, %.3f) for (%.3f, %.3f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
    [expr {double($tx) / $::dbu}] [expr {double($ty) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# A cell goes next to the mean of the pins that it will join. Nets whose pins
# change lose their wires and are routed again.
set touched_nets {}
set new_cells {}
set placement_log {}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# inputs: list of pin and net pairs; the output pin drives a new net
proc new_cell {name master inputs output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set out [new_net ${name}_y]
  [$inst findITerm $output] connect $out
  lappend ::new_cells $inst
  return $out
}

# Moves the pin of a register or cell onto net, away from its old net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# CLEAR decode
# ----------------------------------------------------------------------------
# The ingress flags opcodes 7 to 15 in packet_reserved, so a CLEAR is that
# flag with bit 3 of the P1 word low. A reserved opcode makes the counted
# outcome 6, whose bit 1 is therefore high exactly when the decoder is out of
# reset; bit 0 is raised with it to give the CLEAR's code 7.
global_route -start_incremental

set reserved_n [pin_net [register u_ingress.packet_reserved] QN]
set opcode_high_n [pin_net [register {u_ingress.word_data[3]}] QN]
set outcome0 [register {u_decoder.refusal_counted[0]}]
set outcome1 [register {u_decoder.refusal_counted[1]}]
set outcome2 [register {u_decoder.refusal_counted[2]}]
set outcome3 [register {u_decoder.refusal_counted[3]}]
set outcome0_d [pin_net $outcome0 D]
set outcome1_d [pin_net $outcome1 D]

set clear_n [new_cell eco_clear_nand NAND2x1_ASAP7_75t_R [list A $opcode_high_n B $outcome1_d] Y]
set clear   [new_cell eco_clear_nor  NOR2x1_ASAP7_75t_R  [list A $reserved_n B $clear_n] Y]
set outcome0_next [new_cell eco_outcome_or OR2x2_ASAP7_75t_R [list A $outcome0_d B $clear] Y]
move_pin $outcome0 D $outcome0_next

# ----------------------------------------------------------------------------
# Drop statistics zeroed on a counted CLEAR
# ----------------------------------------------------------------------------
# keep is low when the counted outcome is 7. Flops hold their value inverted
# on QN. Each statistics flop's next state is gated with keep; a flop whose
# input is tied low stays as it is.
set counted_low [new_cell eco_counted_nor NOR3x1_ASAP7_75t_R \
  [list A [pin_net $outcome0 QN] B [pin_net $outcome1 QN] C [pin_net $outcome2 QN]] Y]
set keep [new_cell eco_keep_nand NAND2x1_ASAP7_75t_R [list A $counted_low B [pin_net $outcome3 QN]] Y]

set statistics {}
set names {u_decoder.drop_count_full u_decoder.drop_error}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names "u_decoder.drop_count\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  if {[dict exists $registers "u_decoder.drop_reason\[$bit\]"]} {
    lappend names "u_decoder.drop_reason\[$bit\]"
  }
}
foreach name $names {
  set inst [register $name]
  set driver [[pin_net $inst D] getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  lappend statistics $name $inst
}
puts "drop statistics flops with a live input: [dict size $statistics]"

# Two buffers of keep, each for the flops nearer to it
set halves [lsort -real -index 1 [lmap {name inst} $statistics {
  list $inst [lindex [[$inst findITerm D] getAvgXY] 2]
}]]
set index 0
foreach half [list [lrange $halves 0 10] [lrange $halves 11 end]] {
  set keep_buffered [new_cell eco_keep_buf[incr index] BUFx4_ASAP7_75t_R [list A $keep] Y]
  foreach entry $half {
    set inst [lindex $entry 0]
    set name [string map {\\ "" [ _ ] "" . _} [lindex [split [$inst getName] $] 0]]
    set next [new_cell eco_${name}_keep AND2x2_ASAP7_75t_R [list A [pin_net $inst D] B $keep_buffered] Y]
    move_pin $inst D $next
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each cell goes to the mean of the placed pins on its nets. The gates next
# to the flops go first, then the buffers amid their gates, then the gate
# that drives the buffers.
proc placed_pins_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "no placed pin next to [$inst getName]"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $::dbu}]]
}

set order {}
foreach group {gates buffers driver} {
  foreach inst $new_cells {
    set name [$inst getName]
    set kind [expr {[string match eco_keep_buf* $name] ? "buffers" : ($name eq "eco_keep_nand" ? "driver" : "gates")}]
    if {$kind eq $group} {
      lappend order $inst
    }
  }
}

find_spans
foreach inst $order {
  lassign [placed_pins_mean $inst] tx ty
  lappend placement_log [format "%-36s %-22s %s" [$inst getName] [[$inst getMaster] getName] [place_in_fill $inst $tx $ty]]
}

# New cells on the supplies of their rows; none may land on VDD_SW
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
    }
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold buffers of the symbol decode
# ----------------------------------------------------------------------------
# Hold repair left buffers on the paths from the symbol ports into the P1
# flags, where setup at SS is tightest. A buffer that serves only those
# flags goes if every path through it keeps 30 ps of hold at each corner
# once its delay is taken off (bounded by the delays below, in ps). The
# most critical goes first, and timing is read again after each removal.
set flag_pins     [get_pins u_ingress.packet_*/D]
set setup_limit   20.0
set hold_left     30.0
set buffer_delays {SS 40.0 TT 25.0 FF 20.0}

proc through_paths {pin delay corner} {
  find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1
}

proc worst {paths} {
  set slack 1e9
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc flag_setup {} {
  worst [find_timing_paths -to $::flag_pins -path_delay max -corner SS -group_path_count 1]
}

proc flag_hold {} {
  worst [find_timing_paths -to $::flag_pins -path_delay min -corner FF -group_path_count 1]
}

proc bypass_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    error "[$inst getName] drives a port"
  }
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  set box [$inst getBBox]
  set place [list [$box yMin] [$box xMin] [$box xMax]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  touch $in_net
  refill {*}$place $vt
}

set decode_buffers {}
foreach pin [get_fanin -to $flag_pins -flat -only_cells] {
  set name [get_full_name $pin]
  if {![string match hold* $name]} continue
  set inst [$block findInst $name]
  if {![string match BUFx2_* [[$inst getMaster] getName]]} continue
  set ends [lmap path [through_paths [get_pins $name/Y] max SS] { get_full_name [get_property $path endpoint] }]
  if {[llength $ends] && [llength [lsearch -all -inline -not -glob $ends u_ingress.packet_*/D]] == 0} {
    lappend decode_buffers $name
  }
}

set removed_buffers {}
set hold_step_log [list [format "Before: flags' worst setup at SS %.1f ps, hold at FF %.1f ps; %d buffers serve only the flags" \
  [flag_setup] [flag_hold] [llength $decode_buffers]]]
while {1} {
  set next ""
  set next_setup $setup_limit
  foreach name $decode_buffers {
    set setup [worst [through_paths [get_pins $name/Y] max SS]]
    if {$setup < $next_setup} {
      set next $name
      set next_setup $setup
    }
  }
  if {$next eq ""} break
  set decode_buffers [lsearch -all -inline -not -exact $decode_buffers $next]

  set holds {}
  set allowed 1
  dict for {corner bound} $buffer_delays {
    set hold [worst [through_paths [get_pins $next/Y] min $corner]]
    lappend holds [format "%s %.1f" $corner $hold]
    if {$hold - $bound < $hold_left} {
      set allowed 0
    }
  }
  set verdict [expr {$allowed ? "removed" : "kept"}]
  lappend hold_step_log [format "%-12s %-8s setup SS %6.1f, hold %s" $next $verdict $next_setup [join $holds ", "]]
  if {$allowed} {
    bypass_buffer [$block findInst $next]
    lappend removed_buffers $next
  }
}
lappend hold_step_log [format "After, on estimated wires: flags' worst setup at SS %.1f ps, hold at FF %.1f ps" \
  [flag_setup] [flag_hold]]
check_placement -verbose

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

file delete -force $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set router_violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc_file [open $reports/eco_drc.rpt]
  set router_violations [llength [regexp -all -inline -line {^violation type} [read $drc_file]]]
  close $drc_file
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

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
  error "$clamp_count clamp nets after the ECO, $clamp_nets before"
}

# ----------------------------------------------------------------------------
# Log of the change
# ----------------------------------------------------------------------------
set log [open $reports/eco_cells.txt w]
puts $log "New cells and their places (um), with the mean of their pins"
puts $log [join $placement_log "\n"]
puts $log "\nFill taken out ([llength $removed_fill]): [lsort $removed_fill]"
puts $log "Fill put back: $fill_count cells named eco_fill_*"
puts $log "\nHold buffers of the symbol decode"
puts $log [join $hold_step_log "\n"]
puts $log "\nNets whose pins changed ([llength $touched_nets]):"
foreach net $touched_nets {
  puts $log "  [$net getName]"
}
close $log

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef

report_watched $reports/eco_paths_after.txt
set hold_step_after [format "After the route: flags' worst setup at SS %.1f ps, hold at FF %.1f ps" [flag_setup] [flag_hold]]
set log [open $reports/eco_cells.txt a]
puts $log $hold_step_after
close $log
report_checks -to [get_pins u_ingress.packet_bist*/D] -path_delay max -corner SS -fields {slew cap fanout} \
  -digits 1 > $reports/eco_packet_bist_after.txt

write_stage_summary $reports/route_summary.txt "functional ECO" [list \
  "New cells"             [llength $new_cells] \
  "Hold buffers removed"  [llength $removed_buffers] \
  "Fill taken out, put back" "[llength $removed_fill], $fill_count" \
  "Nets whose pins changed" [llength $touched_nets] \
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
