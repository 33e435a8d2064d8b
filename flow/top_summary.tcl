# ============================================================================
# top_summary.tcl
# Timing, clock and area figures of one top stage
# ============================================================================

# Late and early slack by corner, clock arrival at the registers, the spread
# of the port registers about the mean, clock pin slew, cells and area.
# Extra lines come as name and value pairs. Parasitics must be set first.
proc write_stage_summary {file stage extra} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set summary [open $file w]
  set line {apply {{summary label value} { puts $summary [format "%-40s %s" $label $value] }}}

  {*}$line $summary "Stage reached" $stage
  foreach corner $::env(TOP_CORNERS) {
    set failing [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max 0]]
    {*}$line $summary "Setup WNS, TNS at $corner (ps)" \
      [format "%.1f, %.1f, %d failing" [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] $failing]
  }
  foreach corner $::env(TOP_CORNERS) {
    set failing [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max 0]]
    {*}$line $summary "Hold WNS, TNS at $corner (ps)" \
      [format "%.1f, %.1f, %d failing" [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $failing]
  }

  # Clock arrival at the registers, as the port budgets count it
  set port_registers {}
  foreach path [concat \
      [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $pin is_port]} continue
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
  foreach clock {clk mgmt_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread 0.0
      dict for {pin time} $pins {
        if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
          set spread [expr {max($spread, abs($time - $mean))}]
        }
      }
      {*}$line $summary "Clock $clock at $corner (ps)" [format "mean %.1f, %.1f to %.1f, port registers within %.1f" \
        $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
    }
  }

  # Slew at the clock pins of registers, gates and macros, and at every pin
  # of the clock network
  set sinks [all_registers -clock_pins]
  set network [get_pins -hierarchical * -filter "is_clock == 1"]
  foreach corner $::env(TOP_CORNERS) {
    foreach {label pins} [list "Clock pin slew at $corner (ps)" $sinks "Clock network slew at $corner (ps)" $network] {
      set worst 0.0
      set worst_pin ""
      set scene [list [sta::find_scene $corner]]
      foreach pin $pins {
        foreach vertex [$pin vertices] {
          foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge $scene max 0 3]
            if {[string is double -strict $slew] && $slew > $worst} {
              set worst $slew
              set worst_pin [get_full_name $pin]
            }
          }
        }
      }
      {*}$line $summary $label [format "%.1f at %s" $worst $worst_pin]
    }
  }

  # Cells
  set cells 0
  set area 0.0
  array set by_vt {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    }
  }
  {*}$line $summary "Standard cells, taps and fill left out" $cells
  {*}$line $summary "Standard cell area (um2)" [format %.1f $area]
  {*}$line $summary "Cells by Vt (R, L, SL)" "$by_vt(R), $by_vt(L), $by_vt(SL)"
  {*}$line $summary "SLVT share of cells" [format "%.1f %%" [expr {100.0 * $by_vt(SL) / $cells}]]
  foreach {label value} $extra {
    {*}$line $summary $label $value
  }
  close $summary
}
