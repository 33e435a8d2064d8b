# ============================================================================
# handoff_supply_pins.tcl
# Supply pins of the top where its bumps land
# ============================================================================

# Each bump of the bump file becomes pin shapes of its net on the M9 straps
# under its pad. The pins exist only in this session.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set half  [expr {round($::env(BUMP_PAD) * $dbu / 2)}]
set layer [$tech findLayer M9]

set stream [open $::env(HANDOFF_BUMPS)]
set bumps [regexp -all -inline -line {^#\s+(VDD|VDD_SW|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+\d+$} [read $stream]]
close $stream
if {![llength $bumps]} {
  error "no bumps in $::env(HANDOFF_BUMPS)"
}

foreach {line name x y} $bumps {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set center_x [expr {round($x * $dbu)}]
  set center_y [expr {round($y * $dbu)}]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      set x0 [expr {max([$wire xMin], $center_x - $half)}]
      set x1 [expr {min([$wire xMax], $center_x + $half)}]
      set y0 [expr {max([$wire yMin], $center_y - $half)}]
      set y1 [expr {min([$wire yMax], $center_y + $half)}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      incr shapes
    }
  }
  if {!$shapes} {
    error "bump $name at $x $y has no M9 strap of its net under it"
  }
  dict incr pin_shapes $name $shapes
  dict incr pin_bumps $name
}
dict for {name shapes} $pin_shapes {
  puts [format "Supply pin %-7s %2d bumps, %3d shapes on M9" $name [dict get $pin_bumps $name] $shapes]
}
