# ============================================================================
# top_timing.tcl
# Timing, area and congestion of the placed top
# ============================================================================

set input $::env(RESULTS_DIR)/place.odb
source flow/read_design.tcl

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 500 -format json > $reports/place_setup.json
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pin} -digits 1 \
  > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set failing   [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------
set cells 0
set taps 0
set macros 0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Clamps: the farthest from the tile pin it faces. Spare and revision tie
# nets are under dont_touch too, so a clamp net is told by its two cells.
set clamp_nets 0
set clamp_distance 0
set clamp_pair [lsort [list $::env(CLAMP_CELL) $::env(TILE_MASTER)]]
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  if {[lsort [lmap pin [$net getITerms] { [[$pin getInst] getMaster] getName }]] ne $clamp_pair} continue
  incr clamp_nets
  lassign [$net getITerms] first second
  if {[[[$first getInst] getMaster] isBlock]} {
    lassign [list $second $first] first second
  }
  set box  [[$first getInst] getBBox]
  set pin  [$second getBBox]
  set distance [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])
                      + max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
  set clamp_distance [expr {max($clamp_distance, $distance)}]
}

# Scan enable tree, through buffers and inverters
set enable_pins 0
set enable_buffers 0
set depth 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        incr enable_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enable_pins
      }
    }
  }
  set level $next
  incr depth
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The route is only an estimate of congestion and is not saved.
tee -quiet -variable route_log {global_route -allow_congestion -verbose}
if {![regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log \
        -> resource demand usage overflow_h overflow_v overflow]} {
  error "no congestion report in the global route log"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/place_summary.txt w]
proc line {label value} {
  puts $::summary [format "%-36s %s" $label $value]
}
line "Stage reached"                   "placement"
line "Setup WNS at SS (ps)"            [format %.1f $setup_wns]
line "Setup TNS at SS (ps)"            [format %.1f $setup_tns]
line "Failing setup endpoints"         $failing
line "Hold WNS at SS, ideal (ps)"      [format %.1f $hold_wns]
line "Standard cells, taps left out"   $cells
line "Standard cell area (um2)"        [format %.1f $cell_area]
line "Taps"                            "$taps, [format %.1f $tap_area] um2"
line "Macros"                          "$macros, [format %.1f $macro_area] um2"
line "Core area (um2)"                 [format %.1f $core_area]
line "Utilization, taps and macros"    [format "%.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
line "Cells outside the macros"        [format "%.1f %%" [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
line "Cells by Vt (R, L, SL)"          "$by_vt(R), $by_vt(L), $by_vt(SL)"
line "SLVT share of cells"             [format "%.1f %%" [expr {100.0 * $by_vt(SL) / $cells}]]
line "Clamp nets, farthest clamp (um)" "$clamp_nets, [format %.3f [expr {double($clamp_distance) / $dbu}]]"
line "Scan enable pins, buffers"       "$enable_pins, $enable_buffers in [expr {$depth - 1}] levels"
line "Route usage, overflow (H/V)"     "$usage %, $overflow ($overflow_h / $overflow_v)"
close $summary
