# ============================================================================
# top_floorplan.tcl
# Die, tile array, SRAMs, pins, clamps and taps
# ============================================================================

set input $::env(RESULTS_DIR)/synth.v
source flow/read_design.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  expr {$a / [gcd $a $b] * $b}
}

proc pitch {layer_name} {
  [[[ord::get_db] getTech] findLayer $layer_name] getPitch
}

# ----------------------------------------------------------------------------
# Macros and sizes
# ----------------------------------------------------------------------------
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $::env(TILE_MASTER) { lappend tiles $inst } \
    $::env(SRAM_MASTER) { lappend srams $inst }
}

# Tiles in dimension order, u_tile0 to u_tile7
set tiles [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> i
  regexp {(\d+)$} [$b getName] -> j
  expr {$i - $j}
}}} $tiles]
if {[llength $tiles] != 8} {
  error "expected 8 instances of $::env(TILE_MASTER), found [llength $tiles]"
}
foreach inst $srams {
  switch -glob -- [$inst getName] {
    *u_sram_a* { set sram_a $inst }
    *u_sram_b* { set sram_b $inst }
  }
}
if {![info exists sram_a] || ![info exists sram_b]} {
  error "u_sram_a or u_sram_b missing among [llength $srams] instances of $::env(SRAM_MASTER)"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_width  [[$sram_a getMaster] getWidth]
set sram_height [[$sram_a getMaster] getHeight]

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Standard cell area after the scan swap, in which each flop grows to its
# scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin_name [regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_}]
  set counted [$db findMaster $twin_name]
  if {$counted eq "NULL"} {
    set counted $master
  }
  set cell_area [expr {$cell_area + double([$counted getWidth]) * [$counted getHeight]}]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# From south to north: south strip, tiles 0 to 3, middle channel, tiles 4 to
# 7 and north strip. The width is twice the height.
set south_strip    [dbu $::env(SOUTH_STRIP)]
set north_strip    [dbu $::env(NORTH_STRIP)]
set middle_channel [dbu $::env(MIDDLE_CHANNEL)]
set column_channel [dbu $::env(COLUMN_CHANNEL)]
set core_margin    [snap_up [dbu $::env(CORE_MARGIN)] [lcm $site_width $row_height]]
set die_grid       [lcm [lcm $site_width $row_height] [lcm [pitch M4] [pitch M5]]]
set halo_x         [dbu $::env(MACRO_HALO_X)]
set halo_y         [dbu $::env(MACRO_HALO_Y)]

set height [expr {$south_strip + 2 * $tile_height + $middle_channel + $north_strip}]
set setting_sum $height

# The east margin holds P2 and turns the samples of each half, 384 wires for
# 12 lanes, onto their pins. They climb on M3 and M5 at half of those tracks,
# beside a column of P2 flops two scan flops wide.
set sample_bits [llength [get_ports -quiet {smp_data[*]}]]
set vertical_tracks [expr {1.0 / [pitch M3] + 1.0 / [pitch M5]}]
set p2_column [expr {2 * [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]}]
set east_margin [expr {round($sample_bits / 2 / ($vertical_tracks * 0.5)) + $p2_column}]

# The west margin holds, from the edge, the symbol pins with P1, the SRAMs
# and the column of decoder, tap engine and BIST. The pin column lets the
# symbol wires climb from M4 to M6 before they cross the SRAMs' M1 to M4
# obstruction. The logic column takes every standard cell at the placement
# density over the core height, which leaves the strips and channels to the
# repeaters.
set pin_column [dbu 8.0]
set logic_column [expr {round($cell_area / $::env(PLACE_DENSITY) / $height)}]
set west_least [expr {$pin_column + $sram_width + 2 * $halo_x + $logic_column}]

set tiles_width [expr {4 * $tile_width + 3 * $column_channel}]
set wide_height [expr {($west_least + $tiles_width + $east_margin + 1) / 2}]
if {$wide_height > $height} {
  set extra [expr {$wide_height - $height}]
  set south_strip [expr {$south_strip + $extra / 2}]
  set north_strip [expr {$north_strip + $extra - $extra / 2}]
  set height $wide_height
}
set height [snap_up $height $die_grid]
set width  [expr {2 * $height}]
set west_margin [expr {$width - $tiles_width - $east_margin}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$width - $core_margin}]
set core_y1 [expr {$height - $core_margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 [microns $width] [microns $height]] \
  -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tiles take symbols and taps on their north edge and give samples on their
# south edge. The north row is mirrored, so both rows face the middle
# channel with their inputs and their own strip with their samples.
# Pin centres of a master on one layer, in its own coordinates
proc pin_centres {master layer_name} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  return $centres
}

# Moves a macro's corner by whole sites or rows, down or up, until it lies on
# the placement grid and its pins on the pin layers lie on the top's tracks
proc align {master orientation axis position direction} {
  if {$axis eq "x"} {
    set step   $::site_width
    set origin $::core_x0
    set layer  $::env(IO_PLACER_V)
    set size   [$master getWidth]
    set flipped [expr {$orientation in {MY R180}}]
  } else {
    set step   $::row_height
    set origin $::core_y0
    set layer  $::env(IO_PLACER_H)
    set size   [$master getHeight]
    set flipped [expr {$orientation in {MX R180}}]
  }
  set grid   [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first  [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $first}]
  set offsets [lmap centre [pin_centres $master $layer] {
    set along [lindex $centre [expr {$axis eq "x" ? 0 : 1}]]
    expr {$flipped ? $size - $along : $along}
  }]

  if {$direction < 0} {
    set position [expr {$origin + (($position - $origin) / $step) * $step}]
  } else {
    set position [expr {$origin + (($position - $origin + $step - 1) / $step) * $step}]
  }
  for {set tries 0} {$tries <= $pitch} {incr tries} {
    set on_track 1
    foreach offset $offsets {
      if {($position + $offset - $first) % $pitch} {
        set on_track 0
        break
      }
    }
    if {$on_track} {
      return $position
    }
    set position [expr {$position + $direction * $step}]
  }
  error "no place for [$master getName] in $orientation puts its pins on the $layer tracks"
}

# The mirrored row has its M4 pins on the top's tracks only at some heights,
# which follow from the tile's height, so the middle channel is the widest
# such gap within the setting.
set south_row_y [align $tile_master R0 y $south_strip -1]
set north_row_y [align $tile_master MX y [expr {$south_row_y + $tile_height + $middle_channel}] -1]
set first_x [align $tile_master R0 x $west_margin 1]
set column_pitch [expr {[align $tile_master R0 x [expr {$first_x + $tile_width + $column_channel}] -1] - $first_x}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$first_x + $column * $column_pitch}]
}

foreach inst $tiles {
  set index [lsearch $tiles $inst]
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $south_row_y]] \
      -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $north_row_y]] \
      -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Over a tile the top routes on M7 alone. The tile's abstract blocks the
# layers below; a layer that it leaves open is blocked here over each tile.
set open_layers {}
for {set level 1} {$level < [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set covered 0
  foreach box [$tile_master getObstructions] {
    if {[$box getTechLayer] eq $layer && [$box getDX] == $tile_width && [$box getDY] == $tile_height} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
    foreach inst $tiles {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Mirrored in x, the SRAMs face their pins (all on the left edge, M4) east
# to the logic column. SRAM A lies flush with the south edge of the core and
# SRAM B with the north edge, so no short rows are left outside them.
set sram_master [$sram_a getMaster]
set sram_x   [align $sram_master MY x [expr {$core_x0 + $pin_column + $halo_x}] 1]
set sram_a_y [align $sram_master MY y $core_y0 1]
set sram_b_y [align $sram_master MY y [expr {$core_y1 - $sram_height}] -1]
place_macro -macro_name [$sram_a getName] -location [list [microns $sram_x] [microns $sram_a_y]] \
  -orientation MY -exact
place_macro -macro_name [$sram_b getName] -location [list [microns $sram_x] [microns $sram_b_y]] \
  -orientation MY -exact
$sram_a setPlacementStatus FIRM
$sram_b setPlacementStatus FIRM

# Aligning both SRAMs to the M4 tracks moves them toward each other, and one
# die grid step below the floor their halos overlap with no error from the
# placer, so the gap is checked here.
set sram_gap [expr {$sram_b_y - $sram_a_y - $sram_height}]
if {$sram_gap < 2 * $halo_y} {
  error "SRAMs [microns $sram_gap] um apart, less than two halos of [microns [expr {2 * $halo_y}]] um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Symbols enter on the west edge and samples leave on the east edge, both in
# the order of their bits from south to north, so dimensions 0 to 3 face the
# south row. Management, clock, reset and test pins sit on the south edge,
# the core clock at its centre.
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

# Spreads the pins evenly from one position to another along an edge
proc place_pin_row {names edge from to} {
  global width height
  if {$edge in {west east}} {
    set layer $::env(IO_PLACER_H)
  } else {
    set layer $::env(IO_PLACER_V)
  }
  set count [llength $names]
  set step  [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [on_track $layer [expr {round($from + $index * $step)}]]
    switch $edge {
      west  { set location [list 0 [microns $along]] }
      east  { set location [list [microns $width] [microns $along]] }
      south { set location [list [microns $along] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $name
    incr index
  }
}

set placed_pins {}
set symbols [bus_ports sym_data]
set samples [bus_ports smp_data]
set half_symbols [expr {[llength $symbols] / 2}]
set half_samples [expr {[llength $samples] / 2}]
place_pin_row [concat [lrange $symbols 0 [expr {$half_symbols - 1}]] sym_valid sym_cfg \
                      [lrange $symbols $half_symbols end]] west $core_y0 $core_y1
place_pin_row [concat [lrange $samples 0 [expr {$half_samples - 1}]] smp_valid \
                      [lrange $samples $half_samples end]] east $core_y0 $core_y1

# South edge, west to east: management pins under tile 1, the core clock and
# reset at the centre, and scan enable with the ports of the top's own chains
# under tile 2. A chain through the tiles enters at the west side of its
# first column and leaves at the east side of its last, and its ports sit
# right under those points.
set south_pitch [expr {4 * [pitch $::env(IO_PLACER_V)]}]
proc south_group {names centre} {
  set span [expr {([llength $names] - 1) * $::south_pitch}]
  place_pin_row $names south [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]
}
proc column_centre {column} {
  expr {[lindex $::column_x $column] + $::tile_width / 2}
}

# Tile that a port reaches, straight or through a clamp
proc tile_of_port {port} {
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst in $::tiles} {
      return $inst
    }
    if {[[$inst getMaster] getName] ne $::env(CLAMP_CELL)} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach source [[$input getNet] getITerms] {
        if {[$source getInst] in $::tiles} {
          return [$source getInst]
        }
      }
    }
  }
  return ""
}

set own_chains {}
set chain_ends {}
foreach name [concat [bus_ports scan_in] [bus_ports scan_out]] {
  set tile [tile_of_port [$block findBTerm $name]]
  if {$tile eq ""} {
    lappend own_chains $name
    continue
  }
  set x [lindex $column_x [expr {[lsearch $tiles $tile] % 4}]]
  if {[string match scan_out* $name]} {
    set x [expr {$x + $tile_width}]
  }
  dict lappend chain_ends $x $name
}

set management [concat mgmt_clk mgmt_rst_n mgmt_rd_en [bus_ports mgmt_addr] mgmt_sw_off_ack \
                       mgmt_sw_off_req [bus_ports mgmt_rd_data]]
south_group $management [column_centre 1]
south_group {clk rst_n} [expr {$width / 2}]
south_group [concat scan_en $own_chains] [column_centre 2]
dict for {x names} $chain_ends {
  south_group $names $x
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in $placed_pins} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------
# Every output of a switched tile that is read drives one clamp and nothing
# else. The clamp is placed on the nearest free sites outside the tile's
# halo, across from its pin, and held there. Its input net is kept from
# repair, because an always-on repeater on a floating switched net would draw
# crowbar current.
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list $row [$box yMin] [$box xMin] [$box xMax]
}]
foreach entry $rows {
  set occupied([lindex $entry 0]) {}
}
proc row_at {x y} {
  foreach entry $::rows {
    lassign $entry row row_y row_x0 row_x1
    if {$row_y == $y && $x >= $row_x0 && $x < $row_x1} {
      return $row
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set row [row_at [$box xMin] [$box yMin]]
  if {$row ne ""} {
    lappend occupied($row) [list [$box xMin] [$box xMax]]
  }
}

proc free_at {row x0 x1} {
  foreach span $::occupied($row) {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Puts an instance on the free site nearest to a point, searching the rows
# outward from the point's height
proc place_near {inst target_x target_y} {
  set cell_width [[$inst getMaster] getWidth]
  set by_distance [lsort -integer -index 0 [lmap entry $::rows {
    list [expr {abs([lindex $entry 1] - $target_y)}] {*}$entry
  }]]
  set best_cost -1
  foreach entry $by_distance {
    lassign $entry dy row row_y row_x0 row_x1
    if {$best_cost >= 0 && $dy >= $best_cost} break
    set x [expr {$row_x0 + round(double($target_x - $row_x0) / $::site_width) * $::site_width}]
    for {set dx 0} {$best_cost < 0 || $dx + $dy < $best_cost} {incr dx $::site_width} {
      if {$x - $dx < $row_x0 && $x + $dx + $cell_width > $row_x1} break
      foreach try [list [expr {$x + $dx}] [expr {$x - $dx}]] {
        if {$try < $row_x0 || $try + $cell_width > $row_x1} continue
        if {[free_at $row $try [expr {$try + $cell_width}]]} {
          set best_cost [expr {$dx + $dy}]
          set best [list $row $try $row_y]
          break
        }
      }
    }
  }
  if {$best_cost < 0} {
    error "no free site for [$inst getName]"
  }
  lassign $best row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::occupied($row) [list $x [expr {$x + $cell_width}]]
  return $best_cost
}

set clamp_count 0
set clamp_distance 0
foreach tile [lmap index $::env(SWITCHED_TILES) { lindex $tiles $index }] {
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] { if {$load eq $iterm} continue; set load }]
    if {![llength $loads] && ![llength [$net getBTerms]]} continue
    if {[llength $loads] != 1 || [llength [$net getBTerms]]
        || [[[[lindex $loads 0] getInst] getMaster] getName] ne $::env(CLAMP_CELL)} {
      error "[$net getName] from [$tile getName] must reach one clamp and nothing else"
    }
    set clamp [[lindex $loads 0] getInst]
    set_dont_touch [$net getName]

    # Across from the pin, just outside the halo
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set clamp_width [[$clamp getMaster] getWidth]
    if {$pin_y >= [$tile_box yMax] - $halo_y} {
      set target [list [expr {$pin_x - $clamp_width / 2}] [expr {[$tile_box yMax] + $halo_y}]]
    } elseif {$pin_y <= [$tile_box yMin] + $halo_y} {
      set target [list [expr {$pin_x - $clamp_width / 2}] [expr {[$tile_box yMin] - $halo_y - $row_height}]]
    } elseif {$pin_x >= [$tile_box xMax] - $halo_x} {
      set target [list [expr {[$tile_box xMax] + $halo_x}] $pin_y]
    } else {
      set target [list [expr {[$tile_box xMin] - $halo_x - $clamp_width}] $pin_y]
    }
    set clamp_distance [expr {max($clamp_distance, [place_near $clamp {*}$target])}]
    incr clamp_count
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $::env(REPORTS_DIR)/floorplan.txt w]
proc line {name value} {
  puts $::summary [format "%-32s %s" $name $value]
}
line "Die"                  "[microns $width] x [microns $height] um"
line "Tile"                 "[microns $tile_width] x [microns $tile_height] um"
line "SRAM"                 "[microns $sram_width] x [microns $sram_height] um"
line "West margin"          "[microns $first_x] um (least [microns $west_least])"
line "East margin"          "[microns [expr {$width - [lindex $column_x 3] - $tile_width}]] um"
line "South strip"          "[microns $south_row_y] um"
line "North strip"          "[microns [expr {$height - $north_row_y - $tile_height}]] um"
line "Middle channel"       "[microns [expr {$north_row_y - $south_row_y - $tile_height}]] um"
line "Column channels"      "[microns [expr {$column_pitch - $tile_width}]] um"
line "Sum of the settings"  "[microns $setting_sum] um, snapped to [microns $height] um"
line "Gap between the SRAMs" "[microns $sram_gap] um (two halos [microns [expr {2 * $halo_y}]])"
line "Width rule"           "[expr {$wide_height > $setting_sum ? "binds" : "does not bind"}], least height [microns $wide_height] um"
line "Standard cell area"   "[format %.1f [expr {$cell_area / $dbu / $dbu}]] um2 after the scan swap"
line "Clamps"               "$clamp_count, farthest [microns $clamp_distance] um from its pin"
line "Blocked over the tiles" [expr {[llength $open_layers] ? [join $open_layers ", "] : "none, the abstract blocks every layer below $::env(MAX_ROUTING_LAYER)"}]
close $summary

foreach limit [list [expr {$north_row_y - $south_row_y - $tile_height}] [expr {$column_pitch - $tile_width}]] {
  if {$limit > [dbu $::env(CHANNEL_LIMIT)]} {
    error "a channel of [microns $limit] um exceeds $::env(CHANNEL_LIMIT) um"
  }
}

write_db $::env(RESULTS_DIR)/floorplan.odb
