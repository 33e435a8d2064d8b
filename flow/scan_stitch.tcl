# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

set chains [llength [get_ports {scan_in[*]}]]
if {$chains == 0 || [llength [get_ports {scan_out[*]}]] != $chains} {
  error "scan ports do not pair up"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The flops are cut by height into one band a chain, from the south, with
# chain sizes that differ by one at most. In each band the chain runs west to
# east through columns, up one column and down the next.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops [list $inst {*}[centre [$inst getBBox]]]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

set core         [$block getCoreArea]
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]
set flop_count   [llength $flops]
set report       [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %6s %10s  %-44s %s" Chain Flops "Wire (um)" First Last]

for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  foreach flop [lrange $flops [expr {$chain * $flop_count / $chains}] \
                              [expr {($chain + 1) * $flop_count / $chains - 1}]] {
    lassign $flop inst x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    lappend order [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

  # Stitch
  set chain_input  [$block findBTerm "scan_in\[$chain\]"]
  set chain_output [$block findBTerm "scan_out\[$chain\]"]
  set previous [$chain_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $chain_input connect $previous
  }
  set from [centre [[lindex [$chain_input getBPins] 0] getBBox]]
  set wire 0
  set index 0
  foreach step $order {
    set inst [lindex $step 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $previous
    }
    set to [centre [$inst getBBox]]
    incr wire [distance $from $to]
    set from $to
    incr index
  }

  # The chain output takes the place of the tie cell that drives it.
  set constant [$chain_output getNet]
  $chain_output connect $previous
  if {$constant ne "NULL" && $constant ne $previous} {
    foreach iterm [$constant getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "[$chain_output getName] is driven by [$driver getName], not by a tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $constant
  }
  incr wire [distance $from [centre [[lindex [$chain_output getBPins] 0] getBBox]]]

  puts $report [format "%-6d %6d %10.1f  %-44s %s" $chain [llength $order] [expr {double($wire) / $dbu}] \
                  [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# Every scan input driven, and one scan enable net for all
set open_inputs 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] ne $scan_enable} {
    incr open_inputs
  }
}
if {$open_inputs} {
  error "$open_inputs scan flops with an open scan input or enable"
}
