# ============================================================================
# spares_reach.tcl
# Clusters for registers that repair moved out of reach
# ============================================================================
# Sourced after spares.tcl, whose clusters, registers and procs it uses.

# Centres of the boxes around each cluster's cells
proc cluster_centres {} {
  set centres {}
  foreach prefix $::clusters {
    set boxes [lmap inst [$::block getInsts] {
      if {![string match ${prefix}_* [$inst getName]]} continue
      $inst getBBox
    }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  return $centres
}

# Placement repair can move a register well away from the cluster that was
# sited for it (tap_swap[6] of the top went 51 um from the nearest). Each
# register then beyond the reach, farthest first, gets a cluster of its own.
proc reach_moved_registers {} {
  set ::registers [level_registers]
  set added 0
  while {1} {
    lassign [farthest_register $::registers [cluster_centres]] distance name
    if {$distance <= $::reach} break
    if {$added == 8} {
      error "$name still lies [expr {$distance / [$::block getDbUnitsPerMicron]}] um from every cluster"
    }
    add_cluster [lrange [lsearch -inline -exact -index 0 $::registers $name] 1 2]
    incr added
  }
  if {$added} {
    detailed_placement
    foreach inst [$::block getInsts] {
      if {[string match spare\[0-9\]\[0-9\]_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        lappend ::spares $inst
      }
    }
  }
  puts "Clusters added for registers moved beyond $::env(SPARE_REACH) um: $added"
  return $added
}
