# ============================================================================
# power_recovery.tcl
# Vt swaps and downsizing where setup slack is spare
# ============================================================================

# Worst setup slack through any pin of a cell
proc cell_slack {cell} {
  set worst Inf
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Logic cells and registers that repair may change, with their slack. Clock
# tree cells, clock gates and cells kept from repair are left out.
proc recovery_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set on_clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      lappend cells [list $cell [cell_slack $cell]]
    }
  }
  lsort -real -decreasing -index 1 $cells
}

# The name of a library cell that repair may use, or nothing
proc usable_cell {name} {
  set found [get_lib_cells -quiet */$name]
  if {[llength $found] == 0 || [get_property [lindex $found 0] dont_use]} {
    return ""
  }
  return $name
}

# Next smaller drive of the same function and Vt, by area
proc smaller_cell {name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $name -> base suffix]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set best ""
  set best_area 0
  foreach lib_cell [get_lib_cells -quiet */${base}x*$suffix] {
    set other [get_name $lib_cell]
    if {![regexp "^${base}x\[0-9\]+f?$suffix\$" $other] || [get_property $lib_cell dont_use]} {
      continue
    }
    set other_area [get_property $lib_cell area]
    if {$other_area < $area && $other_area > $best_area} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

# Each cell, from the most slack down, takes the cheaper cell that the map
# proc offers, and keeps it only if every path through it still has the
# margin. Returns the number of cells changed.
proc recover_cells {margin map} {
  set changed {}
  foreach entry [recovery_cells] {
    lassign $entry cell slack
    if {$slack < $margin} {
      break
    }
    set old [get_property $cell ref_name]
    set new [$map $old]
    if {$new eq ""} {
      continue
    }
    replace_cell $cell $new
    if {[cell_slack $cell] < $margin} {
      replace_cell $cell $old
    } else {
      lappend changed [list $cell $old]
    }
  }

  # A register on another Vt loads its clock leaf differently and moves the
  # arrival of its neighbours, which the check of each cell does not see.
  # Changes on paths that lost the margin are taken back.
  while 1 {
    set on_path {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 10 \
                        -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        dict set on_path [regsub {/[^/]*$} [get_full_name $pin] {}] 1
      }
    }
    set kept {}
    foreach change $changed {
      lassign $change cell old
      if {[dict exists $on_path [get_full_name $cell]]} {
        replace_cell $cell $old
      } else {
        lappend kept $change
      }
    }
    if {[llength $kept] == [llength $changed]} {
      break
    }
    set changed $kept
  }
  llength $changed
}

# RVT twin of an LVT cell
proc higher_vt {name} {
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R other]} {
    return [usable_cell $other]
  }
  return ""
}

# repair_timing -recover_power changed no cell of the tile, at margins from 0
# to 12 ps and with up to 11 ps of slack in hand, so the swaps are made here.
proc recover_power_by_vt {margin} {
  puts "Cells moved to RVT: [recover_cells $margin higher_vt]"
}

proc recover_power_by_size {margin} {
  puts "Cells made smaller: [recover_cells $margin smaller_cell]"
}
