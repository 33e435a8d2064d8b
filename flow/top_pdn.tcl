# ============================================================================
# top_pdn.tcl
# Power grid with the switched rail and its bumps
# ============================================================================

set input $::env(RESULTS_DIR)/floorplan.odb
source flow/read_design.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Tiles in dimension order, and those on the switched rail
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $::env(TILE_MASTER) { lappend tiles $inst } \
    $::env(SRAM_MASTER) { lappend srams $inst }
}
set tiles [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> i
  regexp {(\d+)$} [$b getName] -> j
  expr {$i - $j}
}}} $tiles]
set switched [lmap index $::env(SWITCHED_TILES) { lindex $tiles $index }]
set always_on [lmap inst $tiles { if {$inst in $switched} continue; set inst }]

proc name_pattern {insts} {
  set names [lmap inst $insts { regsub -all {[^A-Za-z0-9_]} [$inst getName] {\\&} }]
  return "^([join $names |])$"
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The first rule that fits a pin sets its net, so the switched tiles come
# before the rule for every VDD pin.
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD_SW -inst_pattern [name_pattern $switched] -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

foreach inst $switched {
  if {[[[$inst findITerm VDD] getNet] getName] ne "VDD_SW"} {
    error "[$inst getName] is not on VDD_SW"
  }
}

# One domain holds both rails. VDD_SW only reaches the straps that name it,
# and VSS stays one grid, so the shared ground is joined in metal.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps of the platform's pitch for the top's own
# cells, M7 over the channels and strips, and M8 and M9 from the bumps. M8
# and M9 straps are of the widest that the rules allow and run over the whole
# die, because the drop limit of 1% leaves no room for a rail that stops at a
# tile's halo and reaches the strips from their ends.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rows east of the SRAMs start at their halo, where the clock tree puts
# its buffers for the west of the die and the SRAMs. The M5 pitch is aligned
# so that a pair stands 0.6 um inside those rows, else their first VDD via
# would lie 5 um in, along thin rails.
set core [$block getCoreArea]
set sram_rows [expr {double([[[lindex $srams 0] getBBox] xMax] - [$core xMin]) / $dbu + $::env(MACRO_HALO_X)}]
set m5_offset [expr {fmod($sram_rows + 0.6, 5.4)}]
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}

# Rows end at the core edges and at the macros' halos. Wherever the pitch
# leaves the nearest pair more than 1.5 um inside a row end, one more pair
# stands 0.6 um inside it, so that the cells there draw on a via close by and
# not along the thin M1 and M2 rails: M5 pairs at the ends of each row, M6
# pairs at the first and last row of each band. Edges are in um from the
# core origin; side is 1 where the rows lie above or east of the edge.
proc edge_pair {layer width spacing offset edge side} {
  set pair [expr {2 * $width + $spacing}]
  if {$side > 0} {
    set inner [expr {$offset + 5.4 * ceil(($edge - $offset) / 5.4)}]
    set gap [expr {$inner - $edge}]
    set start [expr {$edge + 0.6}]
  } else {
    set inner [expr {$offset + 5.4 * floor(($edge - $pair - $offset) / 5.4) + $pair}]
    set gap [expr {$edge - $inner}]
    set start [expr {$edge - 0.6 - $pair}]
  }
  if {$gap <= 1.5} {
    return 0
  }
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch 5.4 -offset $start \
    -number_of_straps 1 -nets {VDD VSS}
  return 1
}

set row_ends {}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {double([$box xMin] - [$core xMin]) / $dbu}]
  set x1 [expr {double([$box xMax] - [$core xMin]) / $dbu}]
  dict set row_ends "$x0 1" 1
  dict set row_ends "$x1 -1" 1
  dict lappend band_rows "$x0 $x1" [expr {double([$box yMin] - [$core yMin]) / $dbu}]
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set band_ends {}
dict for {span ys} $band_rows {
  set ys [lsort -real -unique $ys]
  set bottom [lindex $ys 0]
  set previous $bottom
  foreach y [concat [lrange $ys 1 end] 1e9] {
    if {$y - $previous > 1.5 * $row_height} {
      dict set band_ends "$bottom 1" 1
      dict set band_ends "[expr {$previous + $row_height}] -1" 1
      set bottom $y
    }
    set previous $y
  }
}

set added 0
foreach end [dict keys $row_ends] {
  incr added [edge_pair M5 0.12 0.072 $m5_offset {*}$end]
}
foreach end [dict keys $band_ends] {
  incr added [edge_pair M6 0.288 0.096 0.513 {*}$end]
}
puts "Row ends: [dict size $row_ends] in x, [dict size $band_ends] in y, $added pairs added"

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 2.0   -nets {VDD VSS}

# M8 and M9 bands
# Most of the drop lies in M8 and M9 between the bumps, so each band carries
# only the rails that draw current under it, in proportion to that current:
# M8 takes VDD and VSS in turn over the south strip and row, the middle
# channel and the north strip, and two VDD_SW and two VSS straps to each VDD
# over the north row; M9 takes VDD and VSS in turn over the west and east
# margins and all three rails over the tile columns. A band starts where the
# one before it ends, and the north row's band covers the tiles to their
# north edge. Bounds are in um from the core origin.
#
# The tile columns' band ends with the group that covers the east edge of
# the last column, and not at its halo. One group fewer there leaves the
# east margin room for two VDD and VSS groups of its own, where P2's
# registers draw. Ending at the halo gave that margin only the tile band's
# last group, and its north end dropped the most of any VSS node.
#
# A band starts one strap pitch after the one before it ends. The grid
# generator dropped the first strap of a band that started less than that
# beyond the last one (at 0, 0.08 and 1.0 um), which took the middle
# channel's VDD strap and a bump's only strap away.
proc strap_band {layer nets start end cover} {
  set group [expr {3.0 * [llength $nets]}]
  if {$cover} {
    set count [expr {int(ceil(($end - $start) / $group))}]
  } else {
    set count [expr {int(floor(($end - $start + 1.0) / $group))}]
  }
  if {$count > 0} {
    add_pdn_stripe -grid top -layer $layer -width 2.0 -spacing 1.0 -pitch $group -offset $start \
      -number_of_straps $count -nets $nets
  }
  puts "$layer band $nets from $start um: $count groups"
  return [expr {$start + $count * $group + 3.0}]
}

proc core_microns {value axis} {
  set core [[ord::get_db_block] getCoreArea]
  set origin [expr {$axis eq "x" ? [$core xMin] : [$core yMin]}]
  expr {double($value - $origin) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The middle channel's repeaters must reach VDD on M8 and not through M6
# from the margins, so its band ends at the north row and not at whole
# groups below the channel's midpoint.
set south_box [[lindex $tiles 0] getBBox]
set north_box [[lindex $tiles 4] getBBox]
set core_top  [expr {double([$core dy]) / $dbu}]
set next [strap_band M8 {VDD VSS} 2.0 [core_microns [$south_box yMax] y] 0]
set next [strap_band M8 {VDD VSS} $next [core_microns [$north_box yMin] y] 0]
set next [strap_band M8 {VDD_SW VSS VDD_SW VSS VDD} $next [core_microns [$north_box yMax] y] 1]
strap_band M8 {VDD VSS} $next [expr {$core_top - 1.0}] 0
set west [expr {[core_microns [$south_box xMin] x] - $::env(MACRO_HALO_X)}]
set east [core_microns [[[lindex $tiles 3] getBBox] xMax] x]
set next [strap_band M9 {VDD VSS} 2.0 $west 0]
set next [strap_band M9 {VDD VSS VDD_SW} $next $east 1]
strap_band M9 {VDD VSS} $next [expr {double([$core dx]) / $dbu - 1.0}] 0

# Vias from M6 to M7 and from M8 to M9 get wider cut pitches, because
# pdngen's own arrays break the V6 cut spacing and the V8 arrays of the GDS.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# M7 straps cross the tiles' M6 supply pins at twice the density of those
# pins, and take each tile's current up to M8. The halo reaches half way into
# each column channel, which has no rows. Over the switched tiles the straps
# are VDD_SW and VSS.
set channel [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMax]}]
set halo_x [expr {min($::env(MACRO_HALO_X), ($channel / 2 - 1) / double($dbu))}]
set tile_halo [list $halo_x $::env(MACRO_HALO_Y) $halo_x $::env(MACRO_HALO_Y)]

define_pdn_grid -name tiles_on -macro -instances [name_pattern $always_on] \
  -voltage_domains CORE -halo $tile_halo
add_pdn_stripe -grid tiles_on -layer M7 -width 0.544 -spacing 0.48 -pitch 3.6  -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid tiles_on -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles_on -layers {M7 M8}

define_pdn_grid -name tiles_switched -macro -instances [name_pattern $switched] \
  -voltage_domains CORE -halo $tile_halo
add_pdn_stripe -grid tiles_switched -layer M7 -width 0.544 -spacing 0.48 -pitch 3.6  -offset 2.0 -nets {VDD_SW VSS}
add_pdn_connect -grid tiles_switched -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles_switched -layers {M7 M8}

# The SRAMs' supply pins run along M4 under the M5 straps.
define_pdn_grid -name srams -macro -instances [name_pattern $srams] -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# ----------------------------------------------------------------------------
# M8 and M9 straps by region
# ----------------------------------------------------------------------------
# Straps whose whole width lies in each region: M8 between the tile rows,
# M9 in the margins beside the tile columns
proc region_straps {straps low high} {
  set counts {VDD 0 VDD_SW 0 VSS 0}
  foreach strap $straps {
    lassign $strap net first last
    if {$first >= $low && $last <= $high} {
      dict incr counts $net
    }
  }
  return $counts
}

proc missing_rails {counts} {
  lmap net {VDD VSS} { if {[dict get $counts $net]} continue; set net }
}

# Bounds of each strap across its run, in y for horizontal layers
proc layer_straps {layer_name axis} {
  set straps {}
  foreach net {VDD VDD_SW VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        lappend straps [list $net [$wire ${axis}Min] [$wire ${axis}Max]]
      }
    }
  }
  return $straps
}

set straps_by_layer [dict create M8 [layer_straps M8 y] M9 [layer_straps M9 x]]
set m8_straps [dict get $straps_by_layer M8]
set east_box [[lindex $tiles 3] getBBox]
set regions [list \
  M8 "south strip"    [$core yMin]      [$south_box yMin] \
  M8 "middle channel" [$south_box yMax] [$north_box yMin] \
  M8 "north strip"    [$north_box yMax] [$core yMax] \
  M9 "west margin"    [$core xMin]      [$south_box xMin] \
  M9 "east margin"    [$east_box xMax]  [$core xMax]]
set region_lines {}
set short_regions {}
foreach {layer name low high} $regions {
  set counts [region_straps [dict get $straps_by_layer $layer] $low $high]
  lappend region_lines [format "%s over the %-15s %7s to %7s um: VDD %d, VSS %d, VDD_SW %d" $layer $name \
    [microns $low] [microns $high] [dict get $counts VDD] [dict get $counts VSS] [dict get $counts VDD_SW]]
  if {[llength [missing_rails $counts]]} {
    lappend short_regions "$layer over the $name lacks [join [missing_rails $counts] { and }]"
  }
}

# The count is seen to fail on the middle channel without its VDD straps.
set without_vdd [lmap strap $m8_straps { if {[lindex $strap 0] eq "VDD"} continue; set strap }]
set channel_counts [region_straps $without_vdd [$south_box yMax] [$north_box yMin]]
if {[missing_rails $channel_counts] ne "VDD"} {
  error "the M8 region count passed a middle channel without VDD straps"
}
lappend region_lines "M8 over the middle channel without its VDD straps: lacks VDD, as it must"
foreach line $region_lines {
  puts $line
}
if {[llength $short_regions]} {
  error "straps missing: [join $short_regions {; }]"
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bumps stand in rows at the bump pitch, centred on the die in y. Even rows
# are centred in x too, which puts a column over the SRAMs; odd rows end in
# the middle of the east margin, where the P2 registers draw their current,
# and lie 20 um east of the even rows. Each tile has a bump of its own
# supply near its centre, and its other bumps are VSS, which carries the
# current of both rails. The west margin alternates VDD and VSS as on a
# chessboard. Sign-off feeds each rail at its M9 straps under the pads.
set die    [$block getDieArea]
set pitch  [expr {round($::env(BUMP_PITCH) * $dbu)}]
set pad    [expr {round($::env(BUMP_PAD) * $dbu)}]
set rows    [expr {([$die dy] - $pad) / $pitch + 1}]
set first_y [expr {([$die dy] - ($rows - 1) * $pitch) / 2}]

set even_columns [expr {([$die dx] - $pad) / $pitch + 1}]
set even_x [expr {([$die dx] - ($even_columns - 1) * $pitch) / 2}]
set east_edge 0
foreach inst $tiles {
  set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set last_x [expr {($east_edge + [$die xMax]) / 2}]
set odd_columns [expr {($last_x - $pad / 2) / $pitch + 1}]
set odd_x [expr {$last_x - ($odd_columns - 1) * $pitch}]

proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# Tile whose share of the bumps a point lies in: the tile of its column,
# in the north row from the switched tiles' south edge up, in the south row
# below. Neighbours share the channel between them at its middle.
proc tile_under {x y} {
  set reach [expr {$::channel / 2}]
  set north_edge [[[lindex $::switched 0] getBBox] yMin]
  foreach inst $::tiles {
    set box [$inst getBBox]
    if {$x < [$box xMin] - $reach || $x >= [$box xMax] + $reach} continue
    if {($inst in $::switched) == ($y >= $north_edge)} {
      return $inst
    }
  }
  return ""
}

foreach net {VDD VDD_SW VSS} {
  set straps($net) [strap_boxes $net M9]
  set sources($net) {}
}
# Sites of the bumps, with the tile that each one serves
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$first_y + $row * $pitch}]
  set columns [expr {$row % 2 ? $odd_columns : $even_columns}]
  set first_x [expr {$row % 2 ? $odd_x : $even_x}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    lappend sites [list $x $y $row $column [tile_under $x $y]]
  }
}

# The site nearest to the centre of each tile takes the tile's own supply,
# and the other sites over the tile take VSS.
set supply_sites {}
foreach inst $tiles {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach site $sites {
    lassign $site x y row column tile
    if {$tile ne $inst} continue
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best "$x $y"
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "[$inst getName] has no bump of its own"
  }
  dict set supply_sites $best [expr {$inst in $switched ? "VDD_SW" : "VDD"}]
}

# The P2 registers in the east margin draw on the bumps over that margin and
# the east quarter of the last column, which take VDD and VSS in turn from
# the north, unless they are a tile's own.
set east_quarter [expr {$east_edge - [[[lindex $tiles 0] getMaster] getWidth] / 4}]
set east_sites {}
foreach site [lreverse $sites] {
  lassign $site x y
  if {$x > $east_quarter && ![dict exists $supply_sites "$x $y"]} {
    dict set east_sites "$x $y" [expr {[dict size $east_sites] % 2 ? "VSS" : "VDD"}]
  }
}

set feed_step [expr {round($::env(BUMP_FEED_STEP) * $dbu)}]
set bump_list {}
foreach site $sites {
  lassign $site x y row column tile
  if {[dict exists $supply_sites "$x $y"]} {
    set net [dict get $supply_sites "$x $y"]
  } elseif {[dict exists $east_sites "$x $y"]} {
    set net [dict get $east_sites "$x $y"]
  } elseif {$tile ne ""} {
    set net VSS
  } else {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
  }

  # Feed points along each strap of the net under the pad
  set points {}
  foreach box $straps($net) {
    lassign $box x0 y0 x1 y1
    set left [expr {max($x0, $x - $pad / 2)}]
    set right [expr {min($x1, $x + $pad / 2)}]
    set bottom [expr {max($y0, $y - $pad / 2)}]
    set top [expr {min($y1, $y + $pad / 2)}]
    if {$left >= $right || $bottom >= $top} continue
    set middle_x [expr {($left + $right) / 2}]
    set count [expr {int(($top - $bottom) / $feed_step) + 1}]
    for {set index 0} {$index <= $count} {incr index} {
      set point_y [expr {$bottom + ($top - $bottom) * $index / $count}]
      lappend points [list [microns $middle_x] [microns $point_y]]
    }
  }
  if {![llength $points]} {
    error "bump at [microns $x] [microns $y] has no $net strap under its pad"
  }
  lappend sources($net) {*}$points
  lappend bump_list [list $net [microns $x] [microns $y] [llength $points]]
}

set bump_file [open $::env(RESULTS_DIR)/bumps.toml w]
puts $bump_file "# Bumps of txs_top: [llength $bump_list] pads of [microns $pad] um at a pitch of [microns $pitch] um"
puts $bump_file "#"
puts $bump_file [format "# %-8s %10s %10s %8s" net x_um y_um points]
foreach bump $bump_list {
  puts $bump_file [format "# %-8s %10s %10s %8d" {*}$bump]
}
puts $bump_file "\n\[power\]"
foreach net {VDD VDD_SW VSS} {
  set entries [lmap point $sources($net) { format {["M9", %s, %s]} {*}$point }]
  puts $bump_file "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
}
close $bump_file

set summary [open $::env(REPORTS_DIR)/pdn.txt w]
foreach net {VDD VDD_SW VSS} {
  set count [llength [lsearch -all -index 0 $bump_list $net]]
  puts $summary [format "%-8s %3d bumps, %4d feed points" $net $count [llength $sources($net)]]
}
foreach line $region_lines {
  puts $summary $line
}
close $summary

write_db $::env(RESULTS_DIR)/pdn.odb
