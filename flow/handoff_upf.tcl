# ============================================================================
# handoff_upf.tcl
# Power intent read against the final netlist of the top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Commands one by one
# ----------------------------------------------------------------------------
# Each command goes through the reader alone, so that one it refuses does
# not hide the ones after it.
set stream [open $::env(HANDOFF_UPF)]
set lines [split [read $stream] "\n"]
close $stream

set commands {}
set text ""
set first 0
foreach line $lines number [lsearch -all $lines *] {
  if {$text eq "" && ([string trim $line] eq "" || [regexp {^\s*#} $line])} continue
  if {$text eq ""} {
    set first [expr {$number + 1}]
  }
  append text $line "\n"
  if {[info complete $text] && ![regexp {\\\n$} $text]} {
    lappend commands [list $first [string trim $text]]
    set text ""
  }
}

set scratch $::env(HANDOFF_DIR)/readback/upf_command.upf
set taken 0
set refused 0
set report [open $::env(HANDOFF_RESULT) w]
puts $report "Power intent [file tail $::env(HANDOFF_UPF)] read by read_upf against [file tail $::env(HANDOFF_NETLIST)]"
puts $report ""
puts $report [format "%-5s %-22s %-8s %s" line command result message]
foreach command $commands {
  lassign $command line body
  set file [open $scratch w]
  puts $file $body
  close $file
  if {[catch { read_upf -file $scratch } message]} {
    set result refused
    incr refused
  } else {
    set result taken
    incr taken
  }
  set message [lindex [split [string trim $message] "\n"] 0]
  puts $report [format "%-5s %-22s %-8s %s" $line [lindex $body 0] $result $message]

  # Options that the reader does not list are dropped once, to see whether
  # the rest of the command is taken
  if {$result eq "refused"} {
    set words [string map {"\\\n" " "} $body]
    with_output_to_variable usage { help [lindex $words 0] }
    set unknown [lmap word $words { if {![string match -* $word] || [string first "$word " "$usage "] >= 0} continue; set word }]
    if {[llength $unknown]} {
      foreach option $unknown {
        set at [lsearch -exact $words $option]
        set words [lreplace $words $at $at+1]
      }
      set file [open $scratch w]
      puts $file $words
      close $file
      set retry [expr {[catch { read_upf -file $scratch } message] ? "refused" : "taken"}]
      puts $report [format "%-5s %-22s %-8s %s" "" "  without $unknown" $retry [lindex [split [string trim $message] "\n"] 0]]
    }
  }
}
file delete $scratch

# ----------------------------------------------------------------------------
# What the reader holds
# ----------------------------------------------------------------------------
puts $report ""
puts $report "Commands taken $taken, refused $refused"
if {![catch { write_upf $::env(HANDOFF_DIR)/readback/upf_as_read.upf } message]} {
  puts $report "The reader's own copy is in readback/upf_as_read.upf"
} else {
  puts $report "write_upf: [lindex [split [string trim $message] "\n"] 0]"
}
close $report
puts "read_upf: $taken commands taken, $refused refused"
