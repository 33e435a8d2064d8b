# ============================================================================
# spares.tcl
# Spare-cell clusters, placed for reach and fixed
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_distance {from to} {
  expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}
}

# Clock port of a register, through clock gates, buffers and inverters
proc register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set inputs [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$inst getName]"
}

# Registers by name with centre and clock, spares and macros left out
proc level_registers {} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [string match spare\[0-9\]\[0-9\]_* [$inst getName]]} continue
    lappend registers [list [$inst getName] {*}[centre [$inst getBBox]] [register_clock $inst]]
  }
  lsort -index 0 $registers
}

# Clock net of a port, behind its port buffer if any
proc clock_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Rows and taken sites
# ----------------------------------------------------------------------------
# Row segments and taken spans, by the height of their row. Macros, halos
# and column channels have no rows, so a place on a row is a standard-cell
# place.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc take_sites {taken x0 y0 x1 y1} {
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
  return $taken
}

proc taken_by {filter} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ![{*}$filter $inst]} continue
    set box [$inst getBBox]
    set taken [take_sites $taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $taken
}

# Free x spans of one row height
proc free_spans {spans blocked} {
  set blocked [lsort -integer -index 0 $blocked]
  set free {}
  foreach span $spans {
    lassign $span x0 x1
    foreach block $blocked {
      lassign $block b0 b1
      if {$b1 <= $x0 || $b0 >= $x1} continue
      if {$b0 > $x0} {
        lappend free [list $x0 $b0]
      }
      set x0 [expr {max($x0, $b1)}]
    }
    if {$x1 > $x0} {
      lappend free [list $x0 $x1]
    }
  }
  return $free
}

proc overlap_spans {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# Lower left corner of the free box whose centre lies nearest to the target.
# The box is then marked as taken in the caller's variable.
proc free_place {width rows target taken_name} {
  upvar $taken_name taken
  lassign $target target_x target_y
  set half_height [expr {$rows * $::row_height / 2.0}]
  set levels [lsort -real -index 0 [lmap y [dict keys $::row_spans] {
    list [expr {abs($y + $half_height - $target_y)}] $y
  }]]

  set best ""
  foreach level $levels {
    lassign $level dy y
    if {$best ne "" && $dy >= $best_distance} break
    set spans [dict get $::row_spans $y]
    for {set row 0} {$row < $rows} {incr row} {
      set level_y [expr {$y + $row * $::row_height}]
      if {![dict exists $::row_spans $level_y]} {
        set spans {}
        break
      }
      set blocked [expr {[dict exists $taken $level_y] ? [dict get $taken $level_y] : {}}]
      set spans [overlap_spans $spans [free_spans [dict get $::row_spans $level_y] $blocked]]
    }
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {round(($target_x - $width / 2.0 - $x0) / $::site_width) * $::site_width + $x0}]
      set x [expr {min(max($x, $x0), $x0 + (($x1 - $x0 - $width) / $::site_width) * $::site_width)}]
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free place of [expr {double($width) / $::dbu}] um by $rows rows"
  }
  lassign $best x y
  set taken [take_sites $taken $x $y [expr {$x + $width}] [expr {$y + $rows * $::row_height}]]
  return $best
}

proc orient_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return [$row getOrient]
    }
  }
  error "no row at [expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}] um"
}

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# Every input but a flop's clock is on the cluster's TIELOx1, whose output is
# the only one on a net.
set spare_cells {
  inverter0       INVx2_ASAP7_75t_R
  inverter1       INVx2_ASAP7_75t_R
  buffer          BUFx2_ASAP7_75t_R
  nand            NAND2x1_ASAP7_75t_R
  nor             NOR2x1_ASAP7_75t_R
  and             AND2x2_ASAP7_75t_R
  or              OR2x2_ASAP7_75t_R
  xnor            XNOR2x1_ASAP7_75t_R
  and_or_invert   AOI21x1_ASAP7_75t_R
  or_and_invert   OAI21x1_ASAP7_75t_R
  and_or          AO22x1_ASAP7_75t_R
  flop0           DFFHQNx1_ASAP7_75t_R
  flop1           DFFHQNx1_ASAP7_75t_R
  tie_low         TIELOx1_ASAP7_75t_R
  tie_high        TIEHIx1_ASAP7_75t_R
}

# The cells stand in four rows of about equal length, widest first
set cluster_rows 4
set row_cells [lrepeat $cluster_rows {}]
set row_widths [lrepeat $cluster_rows 0]
set by_width [lsort -integer -decreasing -index 1 [lmap {role master_name} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  list $role [$master getWidth] $master
}]]
foreach entry $by_width {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_cells $row end+1 $entry
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $entry 1]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

set clusters {}
set spare_taken [taken_by {apply {{inst} { expr {[$inst getPlacementStatus] ne "PLACED"} }}}]

# The flops take the clocks of the registers within reach, one each where
# there are two, or else the clock of the nearest register.
proc add_cluster {target} {
  set index [llength $::clusters]
  set prefix [format spare%02d $index]
  lassign [free_place $::cluster_width $::cluster_rows $target ::spare_taken] x0 y0
  set centre [list [expr {$x0 + $::cluster_width / 2}] [expr {$y0 + $::cluster_rows * $::row_height / 2}]]

  set clocks {}
  set nearest ""
  foreach register $::registers {
    set distance [spare_distance $centre [lrange $register 1 2]]
    if {$distance <= $::reach} {
      lappend clocks [lindex $register 3]
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $register 3]
      set nearest_distance $distance
    }
  }
  set clocks [lsort -unique $clocks]
  switch [llength $clocks] {
    0       { set clocks [list $nearest $nearest] }
    1       { set clocks [list $clocks $clocks] }
    2       {}
    default { error "$prefix reaches registers of [llength $clocks] clocks: $clocks" }
  }

  # A netlist may not give a net the name of a cell, so the tie net is not
  # named after its tie.
  set tie_net [odb::dbNet_create $::block ${prefix}_tie_low_net]
  for {set row 0} {$row < $::cluster_rows} {incr row} {
    set x $x0
    set y [expr {$y0 + $row * $::row_height}]
    foreach entry [lindex $::row_cells $row] {
      lassign $entry role width master
      set inst [odb::dbInst_create $::block $master ${prefix}_$role]
      $inst setOrient [orient_at $x $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [clock_net [lindex $clocks [string index $role end]]]
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {$role eq "tie_low"} {
          $iterm connect $tie_net
        }
      }
      if {![string match flop* $role]} {
        set_dont_touch [$inst getName]
      }
      set x [expr {$x + $width}]
    }
  }
  set_dont_touch [get_nets [$tie_net getName]]

  lappend ::clusters $prefix
  return $centre
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set registers [level_registers]

if {![llength $::env(SPARE_SEEDS)]} {
  # The fewest columns and rows over the core whose cell centres lie within
  # the reach of every core point
  set x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
  set fits {}
  for {set count 1} {![llength $fits]} {incr count} {
    for {set columns 1} {$columns <= $count} {incr columns} {
      if {$count % $columns} continue
      set grid_rows [expr {$count / $columns}]
      set corner [expr {hypot(($x1 - $x0) / (2.0 * $columns), ($y1 - $y0) / (2.0 * $grid_rows))}]
      if {$corner <= $reach} {
        lappend fits [list $corner $columns $grid_rows]
      }
    }
  }
  lassign [lindex [lsort -real -index 0 $fits] 0] corner columns grid_rows
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      add_cluster [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $grid_rows}]]
    }
  }
  set site_rule [format "grid of %d by %d, core corners within %.1f um" $columns $grid_rows [expr {$corner / $dbu}]]

} else {
  # Registers within reach of each register, through buckets one reach wide
  set register_count [llength $registers]
  for {set index 0} {$index < $register_count} {incr index} {
    lassign [lindex $registers $index] name x y clock
    lappend bucket([expr {int($x / $reach)}],[expr {int($y / $reach)}]) $index
  }
  proc near_point {x y} {
    set found {}
    set column [expr {int($x / $::reach)}]
    set row    [expr {int($y / $::reach)}]
    for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
      for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
        if {![info exists ::bucket($i,$j)]} continue
        foreach other $::bucket($i,$j) {
          lassign [lindex $::registers $other] name other_x other_y clock
          if {hypot($other_x - $x, $other_y - $y) <= $::reach} {
            lappend found $other
          }
        }
      }
    }
    return $found
  }
  for {set index 0} {$index < $register_count} {incr index} {
    set near($index) [near_point {*}[lrange [lindex $registers $index] 1 2]]
    set gain($index) [llength $near($index)]
    set covered($index) 0
  }

  # Gain of a register is the count of registers that a cluster there would
  # bring within reach and that no cluster reaches yet.
  proc cover {centre} {
    set added 0
    foreach index [near_point {*}$centre] {
      if {$::covered($index)} continue
      set ::covered($index) 1
      incr added
      foreach other $::near($index) {
        incr ::gain($other) -1
      }
    }
    return $added
  }

  # Seeds at the register centre of each named module
  foreach module $::env(SPARE_SEEDS) {
    set members [lsearch -all -inline -glob -index 0 $registers $module.*]
    if {![llength $members]} {
      error "no register in $module"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    cover [add_cluster [list $x $y]]
  }

  # Then the register of the largest gain, until every register is reached
  while {1} {
    set best -1
    for {set index 0} {$index < $register_count} {incr index} {
      if {$best < 0 || $gain($index) > $gain($best)} {
        set best $index
      }
    }
    if {$gain($best) == 0} break

    # The cluster stands on the nearest free sites, whose centre can leave
    # the register's last uncovered neighbour just out of reach. The
    # cluster stays, and that register takes no other.
    if {[cover [add_cluster [lrange [lindex $registers $best] 1 2]]] == 0} {
      puts "cluster [lindex $::clusters end] for [lindex $registers $best 0] reaches no new register"
      set gain($best) 0
    }
  }
  for {set index 0} {$index < $register_count} {incr index} {
    if {!$covered($index)} {
      puts "[lindex $registers $index 0] lies beyond $::env(SPARE_REACH) um of every cluster"
    }
  }
  set site_rule [format "%d seeds, then the register that brings the most others within %.1f um" \
                   [llength $::env(SPARE_SEEDS)] $::env(SPARE_REACH)]
}

# ----------------------------------------------------------------------------
# Legalize and fix
# ----------------------------------------------------------------------------
detailed_placement

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare\[0-9\]\[0-9\]_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend spares $inst
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Register farthest from its nearest centre, and that distance
proc farthest_register {registers centres} {
  set farthest {0.0 ""}
  foreach register $registers {
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres { spare_distance [lrange $register 1 2] $centre }]]
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest [lindex $register 0]]
    }
  }
  return $farthest
}

# Cluster centres are the centres of the boxes around their cells, and the
# reach is that of the registers where they stand when the report is written:
# to any cluster, and for flops to a cluster with a spare flop on their clock.
proc write_spare_report {file} {
  set dbu [$::block getDbUnitsPerMicron]
  set centres {}
  set clock_centres {}
  set report [open $file w]
  puts $report "Spare cells of $::env(DESIGN_NAME): $::site_rule"
  puts $report ""
  puts $report [format "%-8s %-20s %-22s %5s %10s" Cluster "Centre (um)" "Flop clocks" Cells "Box (um)"]
  foreach prefix $::clusters {
    set cells [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] ${prefix}_*]
    set x0 {}
    foreach name $cells {
      set box [[$::block findInst $name] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    lappend centres $centre
    set clocks [lmap name [lsort [lsearch -all -inline $cells ${prefix}_flop*]] {
      [[[$::block findInst $name] findITerm CLK] getNet] getName
    }]
    foreach clock [lsort -unique $clocks] {
      dict lappend clock_centres $clock $centre
    }
    puts $report [format "%-8s (%7.3f, %7.3f)   %-22s %5d %4.2f x %4.2f" [string range $prefix 5 end] \
                    [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] [join $clocks ", "] \
                    [llength $cells] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  }

  set count 0
  set area 0.0
  set masters {}
  foreach inst $::spares {
    set master [$inst getMaster]
    dict incr masters [$master getName]
  }
  puts $report ""
  puts $report [format "%-24s %6s %11s" Master Count "Area (um2)"]
  foreach name [lsort [dict keys $masters]] {
    set master [[ord::get_db] findMaster $name]
    set cells [dict get $masters $name]
    set cell_area [expr {$cells * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $report [format "%-24s %6d %11.4f" $name $cells $cell_area]
    incr count $cells
    set area [expr {$area + $cell_area}]
  }
  puts $report [format "%-24s %6d %11.4f" Total $count $area]

  set registers [level_registers]
  puts $report ""
  puts $report [format "%-28s %9s %10s  %s" "Reach at placement" Registers "Reach (um)" Farthest]
  lassign [farthest_register $registers $centres] distance name
  puts $report [format "%-28s %9d %10.2f  %s" "any cluster" [llength $registers] [expr {$distance / $dbu}] $name]
  foreach clock [lsort -unique [lmap register $registers { lindex $register 3 }]] {
    set members [lsearch -all -inline -exact -index 3 $registers $clock]
    if {![dict exists $clock_centres $clock]} {
      error "no spare flop on $clock, which clocks [llength $members] registers"
    }
    lassign [farthest_register $members [dict get $clock_centres $clock]] distance name
    puts $report [format "%-28s %9d %10.2f  %s" "a spare flop on $clock" [llength $members] \
                    [expr {$distance / $dbu}] $name]
  }
  close $report
}
