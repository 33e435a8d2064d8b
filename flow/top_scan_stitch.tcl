# ============================================================================
# top_scan_stitch.tcl
# Chains of the top's own flops, stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# Port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; set pin }]
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lappend flops($port) [list $inst {*}[centre [$inst getBBox]]]
}

set chains_of {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain clock
  dict lappend chains_of $clock $chain
}
foreach clock [array names flops] {
  if {![dict exists $chains_of $clock]} {
    error "[llength $flops($clock)] scan flops on $clock, which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The flops of a clock are cut west to east into its chains, of sizes that
# differ by one at most. Each chain then starts at the flop nearest to its
# scan input and goes on to the nearest flop not yet taken.
#
# The flop of the band with a synchronous reset (SCAN_END_FLOPS) that lies
# nearest to the scan output is then moved to the end, so that scan_out is
# known after reset. A flop without reset, such as an enable flop of the
# egress, stays unknown until its first load.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s %10s  %-28s %-44s %s" Chain Clock Flops "Wire (um)" "End rule" First Last]

dict for {clock chains} $chains_of {
  set members [lsort -integer -index 1 $flops($clock)]
  set count   [llength $members]
  set index   0
  foreach chain $chains {
    set first [expr {$index * $count / [llength $chains]}]
    set last  [expr {($index + 1) * $count / [llength $chains] - 1}]
    incr index
    set left [lrange $members $first $last]

    set chain_input  [$block findBTerm "scan_in\[$chain\]"]
    set chain_output [$block findBTerm "scan_out\[$chain\]"]
    if {$chain_input eq "NULL" || $chain_output eq "NULL"} {
      error "scan_in\[$chain\] or scan_out\[$chain\] missing"
    }
    set input_centre  [centre [[lindex [$chain_input getBPins] 0] getBBox]]
    set output_centre [centre [[lindex [$chain_output getBPins] 0] getBBox]]

    # Flop with a reset nearest to the output
    set end ""
    set best -1
    foreach flop $left {
      if {![string match $::env(SCAN_END_FLOPS) [[lindex $flop 0] getName]]} continue
      set step [distance $output_centre [lrange $flop 1 2]]
      if {$best < 0 || $step < $best} {
        set best $step
        set end [lindex $flop 0]
      }
    }
    if {$end eq ""} {
      error "chain $chain has no flop matching $::env(SCAN_END_FLOPS) in its band to end on"
    }

    # Nearest neighbour from the input
    set from $input_centre
    set order {}
    while {[llength $left]} {
      set nearest 0
      set best -1
      set position 0
      foreach flop $left {
        set step [distance $from [lrange $flop 1 2]]
        if {$best < 0 || $step < $best} {
          set best $step
          set nearest $position
        }
        incr position
      }
      set flop [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order [lindex $flop 0]
      set from [lrange $flop 1 2]
    }

    # Reset flop last
    set position [lsearch -exact $order $end]
    set order    [linsert [lreplace $order $position $position] end $end]

    # Wire length
    set from $input_centre
    set wire 0
    foreach inst $order {
      set to [centre [$inst getBBox]]
      incr wire [distance $from $to]
      set from $to
    }
    incr wire [distance $from $output_centre]

    # Stitch
    set previous [$chain_input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $chain_input connect $previous
    }
    set link 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$link"]
        $output connect $previous
      }
      incr link
    }

    # The chain output takes the place of the tie cell that drives it
    set constant [$chain_output getNet]
    $chain_output connect $previous
    if {$constant ne "NULL" && $constant ne $previous} {
      foreach iterm [$constant getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
          error "[$chain_output getName] is driven by [$driver getName], not by a tie cell"
        }
        $iterm disconnect
        set wired [lmap pin [$driver getITerms] {
          if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
          set pin
        }]
        if {![llength $wired]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $constant
    }

    puts $report [format "%-6d %-9s %6d %10.1f  %-28s %-44s %s" $chain $clock [llength $order] \
                    [expr {double($wire) / $dbu}] "sync reset nearest scan_out" \
                    [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

# Every scan input driven, and one scan enable net for all
set scan_enable [[$block findBTerm scan_en] getNet]
set open_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] ne $scan_enable} {
    incr open_inputs
  }
}
if {$open_inputs} {
  error "$open_inputs scan flops with an open scan input or enable"
}
