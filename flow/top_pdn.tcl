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
# carries VDD_SW too, and keeps it only where it meets the switched tiles.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0   -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 2.0   -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0   -nets {VDD VSS}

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
# M7 straps cross the tiles' M6 supply pins. The halo reaches half way into
# each column channel, which has no rows. Over the switched tiles the straps
# are VDD_SW and VSS up to M9, where their own bumps land.
set channel [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMax]}]
set halo_x [expr {min($::env(MACRO_HALO_X), ($channel / 2 - 1) / double($dbu))}]
set tile_halo [list $halo_x $::env(MACRO_HALO_Y) $halo_x $::env(MACRO_HALO_Y)]

define_pdn_grid -name tiles_on -macro -instances [name_pattern $always_on] \
  -voltage_domains CORE -halo $tile_halo
add_pdn_stripe -grid tiles_on -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid tiles_on -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles_on -layers {M7 M8}

define_pdn_grid -name tiles_switched -macro -instances [name_pattern $switched] \
  -voltage_domains CORE -halo $tile_halo
add_pdn_stripe -grid tiles_switched -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -nets {VDD_SW VSS}
add_pdn_stripe -grid tiles_switched -layer M9 -width 1.6   -spacing 3.8  -pitch 10.8 -offset 2.0 -nets {VDD_SW VSS}
add_pdn_connect -grid tiles_switched -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles_switched -layers {M7 M8}
add_pdn_connect -grid tiles_switched -layers {M8 M9} -cut_pitch 0.114

# The SRAMs' supply pins run along M4 under the M5 straps.
define_pdn_grid -name srams -macro -instances [name_pattern $srams] -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bumps stand on a square array centred on the die. Over a switched tile
# they take VDD_SW and VSS in turn from its west end, so each of those
# tiles has a bump of its own; elsewhere VDD and VSS alternate as on a
# chessboard. Sign-off feeds each rail at its M9 straps under the pads.
set die    [$block getDieArea]
set pitch  [expr {round($::env(BUMP_PITCH) * $dbu)}]
set pad    [expr {round($::env(BUMP_PAD) * $dbu)}]
set columns [expr {[$die dx] / $pitch}]
set rows    [expr {[$die dy] / $pitch}]
set first_x [expr {([$die dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {([$die dy] - ($rows - 1) * $pitch) / 2}]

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

# Switched tile whose grid covers a point; the grids of neighbours meet in
# the middle of the channel between them
proc tile_under {x y} {
  set reach [expr {$::channel / 2}]
  foreach inst $::switched {
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach && $y >= [$box yMin] && $y < [$box yMax]} {
      return $inst
    }
  }
  return ""
}

foreach net {VDD VDD_SW VSS} {
  set straps($net) [strap_boxes $net M9]
  set sources($net) {}
}
set bump_list {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$first_y + $row * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set tile [tile_under $x $y]
    if {$tile ne ""} {
      set turn [incr turns($tile)]
      set net [expr {$turn % 2 ? "VDD_SW" : "VSS"}]
    } else {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    }

    # Feed points on each strap of the net under the pad, at its middle and
    # both ends
    set points {}
    foreach box $straps($net) {
      lassign $box x0 y0 x1 y1
      set left [expr {max($x0, $x - $pad / 2)}]
      set right [expr {min($x1, $x + $pad / 2)}]
      set bottom [expr {max($y0, $y - $pad / 2)}]
      set top [expr {min($y1, $y + $pad / 2)}]
      if {$left >= $right || $bottom >= $top} continue
      set middle_x [expr {($left + $right) / 2}]
      foreach point_y [list $bottom [expr {($bottom + $top) / 2}] $top] {
        lappend points [list [microns $middle_x] [microns $point_y]]
      }
    }
    if {![llength $points]} {
      error "bump at [microns $x] [microns $y] has no $net strap under its pad"
    }
    lappend sources($net) {*}$points
    lappend bump_list [list $net [microns $x] [microns $y] [llength $points]]
  }
}
foreach inst $switched {
  if {![info exists turns($inst)]} {
    error "[$inst getName] has no bump of its own"
  }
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
close $summary

write_db $::env(RESULTS_DIR)/pdn.odb
