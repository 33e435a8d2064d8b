# ============================================================================
# spare_reach.tcl
# Reach table of a spare report against its limit
# ============================================================================

proc check_spare_reach {report_file limit} {
  if {![string is double -strict $limit]} {
    error "spare reach limit '$limit' is not a number"
  }
  if {![file readable $report_file]} {
    error "no spare report $report_file"
  }
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel

  set header [lsearch -glob $lines "Reach at placement *"]
  if {$header < 0} {
    error "no reach table in $report_file"
  }

  # Rows run to the first blank line. A row whose registers all stand on a
  # cluster centre names no register.
  set rows 0
  set beyond {}
  foreach line [lrange $lines [expr {$header + 1}] end] {
    if {[string trim $line] eq ""} break
    if {![regexp {^(.*\S)\s+(\d+)\s+(\d+\.\d+)(?:\s+(\S+))?\s*$} $line -> kind registers reach farthest]} {
      error "unread row in the reach table of $report_file: $line"
    }
    incr rows
    if {$reach > $limit} {
      lappend beyond "$farthest at $reach um ($kind)"
    }
  }
  if {!$rows} {
    error "empty reach table in $report_file"
  }
  if {[llength $beyond]} {
    error "registers beyond the spare reach of $limit um: [join $beyond {; }]"
  }
  puts "Spare reach: $rows rows of $report_file within $limit um"
}

if {[info exists ::argv0] && [info script] eq $::argv0} {
  if {[llength $::argv] != 2} {
    puts "usage: tclsh scripts/spare_reach.tcl REPORT LIMIT_UM"
    exit 2
  }
  if {[catch {check_spare_reach {*}$::argv} message]} {
    puts "FAIL $message"
    exit 1
  }
}
