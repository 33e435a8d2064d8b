# ============================================================================
# top_cts.tcl
# Clock trees of the top, then setup and hold repair
# ============================================================================

set input $::env(RESULTS_DIR)/place.odb
source flow/top_corners.tcl
source flow/top_clamp_check.tcl
source flow/top_summary.tcl

set block [ord::get_db_block]
set clamp_nets [check_clamp_nets]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on the tiles' macro tree, well ahead
# of the registers that they talk to, so their clock pins are left off the
# tree and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tiles' own insertion delay, from their Liberty, is balanced against the
# registers of the top. The skew bound keeps the port registers within the
# window about the mean arrival, and no skew is spent on timing.
set_max_transition $::env(CLOCK_SLEW_LIMIT) -clock_path [all_clocks]
source $::env(CLOCK_TREE_TCL)

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# Clock source of a net, through buffers and inverters: the port name and
# the number of inversions, or empty behind any other cell
proc clock_source {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if {$cell eq ""} {
      return ""
    }
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
}

# Each SRAM gets a buffer of its own, driven from the net one level above the
# leaf of the nearest register that the core clock reaches through buffers
# alone, with no net inversion. A leaf itself would take the SRAM's pin and
# wire on top of its registers and pass the clock slew limit. The buffer's
# cell is a setting, because a copy of the nearest leaf's cell was a BUFx2
# once clock gates had changed the leaves, and the SRAM's clock pin then
# saw 92 ps at TT.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] in [dict keys $leaves]} continue
  lassign [clock_source $net] port inversions
  if {$port eq "clk" && $inversions % 2 == 0 && [driver_of $net] ne ""} {
    dict set leaves [$net getName] [list $net [centre [[$iterm getInst] getBBox]]]
  }
}
if {![dict size $leaves]} {
  error "no leaf of the core clock tree was found for the SRAMs"
}

set sram_buffers {}
foreach pin $sram_pins {
  lassign [centre [$pin getBBox]] x y
  set best ""
  dict for {name entry} $leaves {
    lassign $entry net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }

  set sram [$pin getInst]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers "[$sram getName] from [$parent getName]"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock of the switched tiles
# ----------------------------------------------------------------------------
# Tiles on VDD_SW must still be clocked through their own clock gate, behind
# buffers of its tree alone.
set switched_clocks {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $::env(TILE_MASTER)} continue
  if {[[[$tile findITerm VDD] getNet] getName] ne "VDD_SW"} continue
  set net [[$tile findITerm clk] getNet]
  while {1} {
    set gate [[driver_of $net] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$gate getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} break
    set net [[$gate findITerm A] getNet]
  }
  if {![string match $::env(SWITCHED_CLOCK_GATE) [$gate getName]]} {
    error "[$tile getName] is clocked from [$gate getName], not from a gate named $::env(SWITCHED_CLOCK_GATE)"
  }
  lappend switched_clocks [$tile getName]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency > $::env(REPORTS_DIR)/cts_latency.txt
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.txt
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold of the symbol ports, with both margins taken off their minimum input
# delay for the step alone. Each P1 end that they reach too early gets
# buffers of its own, each before the input pin of its early path that has
# the most setup slack. The repair's own buffers went onto the opcode bits
# and the flags' D pins, which the decode's late paths share.
source flow/symbol_hold.tcl

set steps [open $::env(REPORTS_DIR)/cts_repair.txt w]
proc step {label} {
  set row [list $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  puts $::steps [format "%-30s %10.1f %12.1f %10.1f %12.1f" {*}$row]
}
puts $steps [format "%-30s %10s %12s %10s %12s" Step "WNS (ps)" "TNS (ps)" "Hold WNS" "Hold TNS"]
step "Tree built"

repair_design
step "Slew and load repaired"

source flow/vt_repair.tcl
repair_by_vt $::env(VT_MARGIN_CTS) 1
step "Moved to faster Vt"

repair_timing -setup
step "Setup repaired"

# The repair is kept off the symbol ports' paths, because it also pads ends
# that already meet hold, and there it spent the decode's setup.
set_false_path -hold -from [get_ports sym_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_path_exceptions -hold -from [get_ports sym_*]
step "Hold repaired, symbols apart"

repair_symbol_hold
step "Symbol hold repaired"

if {[worst_slack -max] < 0} {
  unset_dont_use $::env(REPAIR_ONLY_CELLS)
  source $::env(SLVT_REPAIR_TCL)
  set_dont_use $::env(REPAIR_ONLY_CELLS)
  step "Setup repaired with SLVT"
}
close $steps

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set clamp_count [check_clamp_nets]
if {$clamp_count != $clamp_nets} {
  error "$clamp_count clamp nets after the tree, $clamp_nets before"
}

write_stage_summary $::env(REPORTS_DIR)/cts_summary.txt "clock tree" [list \
  "SRAM clock buffers fed" [join $sram_buffers "; "] \
  "Tiles behind the switched clock gate" [join $switched_clocks ", "] \
  "Clamp nets kept" $clamp_count]

write_db $::env(RESULTS_DIR)/cts.odb
