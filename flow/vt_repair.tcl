# ============================================================================
# vt_repair.tcl
# Faster Vt on the cells of failing paths
# ============================================================================

# LVT and SLVT cells share the RVT footprints, so a swap keeps the placement.
# Each round takes every cell on a path below the margin one Vt down, the
# registers and clock gates of those paths included, and stops when no path
# is below the margin or no cell can move. SLVT is given only while its share
# of the cells stays under VT_SLVT_SHARE.

proc faster_vt {name allow_slvt} {
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L other]} {
    return $other
  }
  if {$allow_slvt && [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL other]} {
    return $other
  }
  return ""
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {$total ? double($slvt) / $total : 0.0}
}

# Cells of the clock network are left to the tree. Clock gates whose enables
# fail are taken too while the tree is not yet built, since their setup falls
# by about 20 ps from RVT to SLVT at SS.
proc on_clock_network {cell} {
  if {![info exists ::clock_tree_built] && [get_property $cell is_clock_gate]} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Cells fixed by the floorplan, such as clamps and spares, stay as they are.
# Kept clock gates change master with their mark lifted for the swap; other
# kept cells, such as port buffers, stay too.
proc swap_master {cell name} {
  set master [[ord::get_db] findMaster $name]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$master eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  if {![$inst isDoNotTouch]} {
    replace_cell $cell $name
    return 1
  }
  if {![get_property $cell is_clock_gate]} {
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
  return 1
}

# Every swap made, as instance name and former cell
set ::vt_swaps {}

# Further arguments narrow the paths, as find_timing_paths takes them.
proc repair_by_vt {margin allow_slvt {rounds 6} args} {
  set share_limit $::env(VT_SLVT_SHARE)
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set slvt [expr {$allow_slvt && [slvt_share] < $share_limit}]
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[regsub {/[^/]*$} $name {} instance]} {
          dict set cells $instance 1
        }
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      set cell [get_cells $name]
      if {[on_clock_network $cell]} {
        continue
      }
      set old [get_property $cell ref_name]
      set other [faster_vt $old $slvt]
      if {$other ne "" && [swap_master $cell $other]} {
        lappend ::vt_swaps [list $name $old]
        incr count
      }
    }
    puts [format "Vt round %d: %d cells on paths below %.1f ps moved, WNS %.1f ps, SLVT share %.1f%%" \
            $round $count $margin [worst_slack -max] [expr {100.0 * [slvt_share]}]]
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# Clock gates whose enables come from input ports. The tree clocks a gate
# about 130 ps before the registers behind it, which placement's ideal
# clocks do not show, so these take SLVT before the tree is built.
proc port_clock_gates_to_slvt {} {
  set count 0
  foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    set from_port 0
    foreach start [get_fanin -to [get_pins [get_full_name $cell]/ENA] -startpoints_only] {
      if {![string match */* [get_full_name $start]]} {
        set from_port 1
      }
    }
    if {!$from_port} {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name] _ASAP7_75t_SL other
    if {$other ne [get_property $cell ref_name] && [swap_master $cell $other]} {
      incr count
    }
  }
  puts "Clock gates with enables from ports moved to SLVT: $count"
}

# Swaps on paths whose hold slack fell below the margin are taken back, for
# the routed layout, where no hold repair follows.
proc undo_vt_on_hold {margin} {
  set swapped [dict create]
  foreach swap $::vt_swaps {
    lassign $swap name old
    if {![dict exists $swapped $name]} {
      dict set swapped $name $old
    }
  }
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[regsub {/[^/]*$} [get_full_name $pin] {} name] && [dict exists $swapped $name]} {
        swap_master [get_cells $name] [dict get $swapped $name]
        dict unset swapped $name
        incr count
      }
    }
  }
  puts [format "Vt swaps taken back for hold: %d, hold WNS %.1f ps" $count [worst_slack -min]]
}
