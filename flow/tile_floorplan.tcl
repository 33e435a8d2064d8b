# ============================================================================
# tile_floorplan.tcl
# Tile outline, pins by edge and well taps
# ============================================================================

set input $::env(RESULTS_DIR)/synth.v
source flow/read_design.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The rows, sites and margin come from the settings and not from the netlist,
# because the parent floorplan places the tile by its outline. The cell area
# after the scan swap, in which every flop grows to its scan twin, is only
# reported.
set cell_area   0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} {
    set twin [$db findMaster $twin_name]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [$site getWidth]
set site_height [$site getHeight]

# An even row count keeps the same rail at the bottom and top of the core.
set rows  $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
if {$rows % 2} {
  error "CORE_ROWS of $rows is odd"
}
set margin_x [expr {round($::env(CORE_MARGIN) * $dbu / $site_width) * $site_width}]
set margin_y [expr {2 * round($::env(CORE_MARGIN) * $dbu / $site_height / 2.0) * $site_height}]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $site_height}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 [microns $die_x1] [microns $die_y1]] \
  -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Symbols enter on the north edge and samples leave on the south edge, lane i
# of both in column i from the west. Tap beats and flags sit at the centre of
# the north edge, around clock, reset and scan enable. Each scan chain enters
# on the west edge and leaves on the east edge at the height of its band of
# flops.
set tech [$db getTech]

proc bus_ports {name} {
  set ports [lmap port [get_ports -quiet "$name\\\[*\\\]"] { get_name $port }]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> i
    regexp {\[(\d+)\]$} $b -> j
    expr {$i - $j}
  }}} $ports
}

proc on_track {layer_name position} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set step  [expr {[lindex $tracks 1] - $first}]
  expr {$first + round(double($position - $first) / $step) * $step}
}

proc place_row {names layer centre pitch edge_position horizontal} {
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [on_track $layer [expr {round($start + $index * $pitch)}]]
    if {$horizontal} {
      set location [list [microns $along] [microns $edge_position]]
    } else {
      set location [list [microns $edge_position] [microns $along]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set symbols [bus_ports sym_data]
set samples [bus_ports smp_data]
set lanes   [expr {[llength $symbols] / 2}]
if {[llength $samples] != 8 * $lanes} {
  error "[llength $symbols] symbol bits but [llength $samples] sample bits"
}
set lane_width [expr {double($core_x1 - $core_x0) / $lanes}]
set pin_pitch  [expr {2 * [[$tech findLayer $::env(IO_PLACER_V)] getPitch]}]
set centre_x   [expr {($core_x0 + $core_x1) / 2}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_x [expr {round($core_x0 + ($lane + 0.5) * $lane_width)}]
  place_row [lrange $symbols [expr {2 * $lane}] [expr {2 * $lane + 1}]] \
    $::env(IO_PLACER_V) $lane_x $pin_pitch $die_y1 1
  place_row [lrange $samples [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    $::env(IO_PLACER_V) $lane_x $pin_pitch 0 1
}

set taps  [bus_ports tap_data]
set half  [expr {[llength $taps] / 2}]
set north [concat [lrange $taps 0 [expr {$half - 1}]] [bus_ports tap_addr] tap_write tap_swap \
                  clk rst_n scan_en sym_valid [lrange $taps $half end]]
place_row $north $::env(IO_PLACER_V) $centre_x $pin_pitch $die_y1 1
place_row smp_valid $::env(IO_PLACER_V) $centre_x $pin_pitch 0 1

set chain_inputs  [bus_ports scan_in]
set chain_outputs [bus_ports scan_out]
set band_height   [expr {double($core_y1 - $core_y0) / [llength $chain_inputs]}]
for {set chain 0} {$chain < [llength $chain_inputs]} {incr chain} {
  set band_y [expr {round($core_y0 + ($chain + 0.5) * $band_height)}]
  place_row [lindex $chain_inputs $chain]  $::env(IO_PLACER_H) $band_y 0 0 0
  place_row [lindex $chain_outputs $chain] $::env(IO_PLACER_H) $band_y 0 $die_x1 0
}

# Every signal port placed once, and no pin of one row between those of another
set unplaced {}
set boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend unplaced [$bterm getName]
    continue
  }
  set box [[lindex $pins 0] getBBox]
  lappend boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $unplaced]} {
  error "ports without a single pin: $unplaced"
}
set clearance [expr {$pin_pitch - [[$tech findLayer $::env(IO_PLACER_V)] getWidth]}]
for {set index 0} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes $index] name_a ax0 ay0 ax1 ay1
  foreach other [lrange $boxes [expr {$index + 1}] end] {
    lassign $other name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 + $clearance && $bx0 < $ax1 + $clearance &&
        $ay0 < $by1 + $clearance && $by0 < $ay1 + $clearance} {
      error "pins $name_a and $name_b are too close"
    }
  }
}

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set summary [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $summary [format "%-28s %s x %s um" "Die" [microns $die_x1] [microns $die_y1]]
puts $summary [format "%-28s %s x %s um, %d rows" "Core" [microns [expr {$core_x1 - $core_x0}]] \
                 [microns [expr {$core_y1 - $core_y0}]] $rows]
puts $summary [format "%-28s %.1f um2" "Synthesized cells" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "%-28s %.1f um2" "Scan swap growth" [expr {$scan_growth / $dbu / $dbu}]]
puts $summary [format "%-28s %.1f um2" "Taps" [expr {$tap_area / $dbu / $dbu}]]
puts $summary [format "%-28s %.1f %%" "Utilization after the swap" \
                 [expr {100.0 * ($cell_area + $scan_growth + $tap_area) / $core_area}]]
close $summary

write_db $::env(RESULTS_DIR)/floorplan.odb
