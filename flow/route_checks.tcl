# ============================================================================
# route_checks.tcl
# Router markers and unrouted nets of a routed layout
# ============================================================================

# Markers in a report of the router's check, one "violation type" each
proc count_markers {file} {
  set report [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $markers
}

# Signal nets that join two or more pins and have no wire
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
