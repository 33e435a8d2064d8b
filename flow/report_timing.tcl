# ============================================================================
# report_timing.tcl
# Timing, area and congestion of the placed design
# ============================================================================

set input $::env(RESULTS_DIR)/place.odb
source flow/read_design.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing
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
# Cells
# ----------------------------------------------------------------------------
set cells     0
set taps      0
set cell_area 0.0
set tap_area  0.0
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Pins and output ports that a net reaches through buffers and inverters,
# the buffers on the way and the depth of that tree
proc fanout_through_buffers {net} {
  set pins {}
  set ports {}
  set buffers 0
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
          lappend pins $iterm
          continue
        }
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
    incr depth
  }
  list $pins $ports $buffers [expr {$depth - 1}]
}

set scan_flops  0
set enable_pins 0
foreach inst [$block getInsts] {
  incr enable_pins [expr {[$inst findITerm SE] ne "NULL"}]
  incr scan_flops  [expr {[$inst findITerm SI] ne "NULL"}]
}

# Scan enable tree
lassign [fanout_through_buffers [[$block findBTerm scan_en] getNet]] pins ports enable_buffers enable_levels
set enable_reached 0
foreach pin $pins {
  incr enable_reached [expr {[[$pin getMTerm] getName] eq "SE"}]
}
if {$enable_reached != $enable_pins} {
  error "scan enable reaches $enable_reached of $enable_pins pins"
}

# Chains, followed from each scan input to its scan output
set chain_lengths {}
foreach chain_input [lmap port [get_ports {scan_in[*]}] { get_name $port }] {
  set chain_output [string map {scan_in scan_out} $chain_input]
  set net [[$block findBTerm $chain_input] getNet]
  set length 0
  while {$length <= $scan_flops} {
    lassign [fanout_through_buffers $net] pins ports
    set flops {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend flops [$pin getInst]
      }
    }
    if {[llength $flops] > 1} {
      error "chain of $chain_input branches after $length flops"
    }
    if {![llength $flops]} break
    set net [[[lindex $flops 0] findITerm QN] getNet]
    incr length
  }
  if {$chain_output ni $ports} {
    error "chain of $chain_input does not end at $chain_output"
  }
  lappend chain_lengths $length
}
if {[tcl::mathop::+ {*}$chain_lengths] != $scan_flops} {
  error "chains of [join $chain_lengths {, }] flops, for $scan_flops scan flops"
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
proc line {channel label value} {
  puts $channel [format "%-34s %s" $label $value]
}

set summary [open $reports/place_summary.txt w]
line $summary "Stage reached"                 "placement"
line $summary "Setup WNS at SS (ps)"          [format %.1f $setup_wns]
line $summary "Setup TNS at SS (ps)"          [format %.1f $setup_tns]
line $summary "Failing setup endpoints"       $failing
line $summary "Hold WNS at SS, ideal (ps)"    [format %.1f $hold_wns]
line $summary "Cells, taps left out"          $cells
line $summary "Cell area (um2)"               [format %.1f $cell_area]
line $summary "Taps"                          "$taps, [format %.1f $tap_area] um2"
line $summary "Core area (um2)"               [format %.1f $core_area]
line $summary "Utilization, taps included"    [format "%.1f %%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
line $summary "Cells by Vt (R, L, SL)"        "$by_vt(R), $by_vt(L), $by_vt(SL)"
line $summary "SLVT share of cells"           [format "%.1f %%" [expr {100.0 * $by_vt(SL) / $cells}]]
line $summary "Scan chains (flops)"           [join $chain_lengths {, }]
line $summary "Scan enable pins, buffers"     "$enable_reached, $enable_buffers in $enable_levels levels"
line $summary "Route usage, overflow (H/V)"   "$usage %, $overflow ($overflow_h / $overflow_v)"
close $summary
