# ============================================================================
# stage_figures.tcl
# Timing, clock and area figures of a layout stage
# ============================================================================

# Earliest and latest arrival at the register clock pins, derates included
proc clock_latency {corner} {
  tee -quiet -variable text [list report_clock_latency -corner $corner -digits 1]
  if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n} $text -> early late]} {
    error "no clock latency at the $corner corner"
  }
  list $early $late
}

# Writes reports/STAGE_summary.txt, with the stage's own lines after the
# common ones.
proc write_stage_figures {stage reached {own_lines {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set cells     0
  set cell_area 0.0
  set tap_area  0.0
  array set by_vt {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [$master getType] {
      CORE_SPACER  continue
      CORE_WELLTAP {
        set tap_area [expr {$tap_area + $area}]
        continue
      }
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set failing [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0]]

  set lines [list \
    "Stage reached"                   $reached \
    "Setup WNS at SS (ps)"            [format %.1f [worst_slack -max -corner slow]] \
    "Setup TNS at SS (ps)"            [format %.1f [total_negative_slack -max -corner slow]] \
    "Failing setup endpoints at SS"   $failing \
    "Setup WNS at FF (ps)"            [format %.1f [worst_slack -max -corner fast]] \
    "Hold WNS at SS (ps)"             [format %.1f [worst_slack -min -corner slow]] \
    "Hold WNS at FF (ps)"             [format %.1f [worst_slack -min -corner fast]] \
    "Clock latency at SS (ps)"        [join [clock_latency slow] " to "] \
    "Clock latency at FF (ps)"        [join [clock_latency fast] " to "] \
    "Cells, taps and fill left out"   $cells \
    "Cell area (um2)"                 [format %.1f $cell_area] \
    "Utilization, taps included"      [format "%.1f %%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]] \
    "Cells by Vt (R, L, SL)"          "$by_vt(R), $by_vt(L), $by_vt(SL)" \
    "SLVT share of cells"             [format "%.1f %%" [expr {100.0 * $by_vt(SL) / $cells}]]]

  set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  foreach {label value} [concat $lines $own_lines] {
    puts $summary [format "%-34s %s" $label $value]
  }
  close $summary
}
