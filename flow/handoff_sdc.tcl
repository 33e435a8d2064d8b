# ============================================================================
# handoff_sdc.tcl
# Stand-alone constraints of one mode at one corner
# ============================================================================

set input  $::env(HANDOFF_DEF)
set output $::env(HANDOFF_OUTPUT)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source flow/handoff_read.tcl
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Record the constraints as they are read
# ----------------------------------------------------------------------------
# Each command of the project's files runs as usual and is kept with its
# file and line. Commands that the arrival helper issues itself are not kept.
set recorded {set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
set sdc_files [lmap file $::env(HANDOFF_SDC_FILES) { file normalize $file }]
set calls {}

# The command is kept only where a project file calls it directly.
proc call_site {} {
  set frame [info frame [expr {[info frame] - 2}]]
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] in $::sdc_files} {
    return [list [file normalize [dict get $frame file]] [dict get $frame line]]
  }
  return ""
}

# The timer reads the command text of each frame as a list, so every line
# of the wrapper is kept a valid list.
foreach command $recorded {
  rename $command ::real_$command
  proc $command {args} [format {
    set site [call_site]
    if {$site ne ""} {
      lappend ::calls [list %1$s $site $args]
    }
    uplevel 1 [linsert $args 0 ::real_%1$s]
  } $command]
}

set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC_FILES) {
  source $file
}
foreach command $recorded {
  rename $command {}
  rename ::real_$command $command
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# A load set after an arrival was asked for reaches the timer only through a
# fresh read of the parasitics.
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Clock arrival at a reference register
# ----------------------------------------------------------------------------
# Port delays count from the register that the arrival helper finds nearest
# the mean clock arrival. Its late and early arrival become plain numbers:
# late for -max delays and early for -min delays, of inputs and outputs
# alike, as sign-off's timer takes a reference pin.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# ----------------------------------------------------------------------------
# Objects as names
# ----------------------------------------------------------------------------
proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

proc braced {names} {
  return "{[join $names { }]}"
}

# A whole bus, or every input or output, is written as a pattern when the
# pattern finds exactly the same ports.
proc port_patterns {ports} {
  set names [lsort [lmap port $ports { get_full_name $port }]]
  foreach finder {all_inputs all_outputs} {
    if {$names eq [lsort [lmap port [$finder] { get_full_name $port }]]} {
      return "\[$finder\]"
    }
  }
  set buses {}
  foreach name $names {
    regsub {\[\d+\]$} $name {} base
    dict lappend buses $base $name
  }
  set words {}
  dict for {base members} $buses {
    set pattern "$base*"
    set found [lsort [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
    if {[llength $members] > 1 && $found eq [lsort $members]} {
      lappend words $pattern
    } else {
      lappend words {*}$members
    }
  }
  return "\[get_ports [braced $words]\]"
}

proc as_sdc {word} {
  set kinds [lsort -unique [lmap item $word { object_kind $item }]]
  if {[llength $kinds] != 1 || [lindex $kinds 0] eq ""} {
    return $word
  }
  switch -- [lindex $kinds 0] {
    Port        { return [port_patterns $word] }
    Pin         { return "\[get_pins [braced [lsort [lmap pin $word { get_full_name $pin }]]]\]" }
    Clock       { return "\[get_clocks [braced [lmap clock $word { get_name $clock }]]\]" }
    Instance    { return "\[get_cells [braced [lmap cell $word { get_full_name $cell }]]\]" }
    Net         { return "\[get_nets [braced [lmap net $word { get_full_name $net }]]\]" }
    LibertyCell { return "\[get_lib_cells [braced [lmap cell $word { string cat */ [get_name $cell] }]]\]" }
  }
  error "no SDC name for a $kinds"
}

# Port delays against a reference pin become numbers from that clock's
# reference register.
proc resolve_delay {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list $words ""]
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  set words [lreplace $words $at $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  if {[object_kind $clock] ne ""} {
    set clock [get_name $clock]
  }
  lassign [rise_arrival $pin $clock] early late
  set ::references($clock) [list $name $early $late]
  set side [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "")}]
  if {$side eq ""} {
    error "$command with a reference pin names neither -max nor -min"
  }
  set late_side [expr {$side eq "max"}]
  set arrival [expr {$late_side ? $late : $early}]
  set value_at [expr {[lsearch -exact $words -$side] + 1}]
  if {![string is double -strict [lindex $words $value_at]]} {
    set value_at [lsearch -regexp $words {^-?[0-9.]+$}]
  }
  set delay [lindex $words $value_at]
  set number [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
  set note [format "%s delay %s ps %s the %s arrival of %s at %s (%.3f ps)" \
    [string totitle [lindex {output input} [expr {$command eq "set_input_delay"}]]] $delay \
    [expr {$command eq "set_input_delay" ? "after" : "before"}] \
    [expr {$late_side ? "late" : "early"}] $clock $name $arrival]
  list [lreplace $words $value_at $value_at [format %.3f $number]] $note
}

# ----------------------------------------------------------------------------
# Comments of the project's files
# ----------------------------------------------------------------------------
proc file_lines {file} {
  if {![info exists ::lines($file)]} {
    set stream [open $file]
    set ::lines($file) [split [read $stream] "\n"]
    close $stream
  }
  return $::lines($file)
}

# Section titles and comment paragraphs between two lines of a file, the
# file's own banner left out
proc notes_between {file first last} {
  set lines [file_lines $file]
  set first [expr {max($first, [lsearch -exact $lines ""] + 1)}]
  set notes {}
  set paragraph {}
  for {set at $first} {$at < $last - 1} {incr at} {
    set text [lindex $lines $at]
    if {[regexp {^# =+$} $text] && [regexp {^# =+$} [lindex $lines $at+2]]} {
      if {[llength $paragraph]} { lappend notes [list comment $paragraph]; set paragraph {} }
      lappend notes [list title [lindex $lines $at+1]]
      incr at 2
    } elseif {[regexp {^\s*#} $text]} {
      lappend paragraph $text
    } elseif {[llength $paragraph]} {
      lappend notes [list comment $paragraph]
      set paragraph {}
    }
  }
  if {[llength $paragraph]} { lappend notes [list comment $paragraph] }
  return $notes
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
set rule "# [string repeat = 76]"
set stream [open $output w]
puts $stream $rule
puts $stream "# [file tail $output]"
puts $stream "# Mode $mode of $::env(DESIGN_NAME) at $corner, stand-alone"
puts $stream $rule
puts $stream ""
puts $stream "# Written from [join [lmap file $::env(HANDOFF_SDC_FILES) { file tail $file }] { and }] on the final"
puts $stream "# layout and its extracted parasitics, in ps. Port delays hold the clock"
puts $stream "# arrival at $corner as a number, so this file holds for $corner alone."

foreach call $calls {
  lassign $call command site words
  lassign $site file line
  if {![info exists done($file)]} {
    set done($file) 0
  }
  foreach note [notes_between $file $done($file) $line] {
    lassign $note kind text
    if {$kind eq "title"} {
      puts $stream "\n$rule\n$text\n$rule"
    } else {
      puts $stream "\n[join $text \n]"
    }
  }
  set done($file) $line
  set note ""
  if {$command in {set_input_delay set_output_delay}} {
    lassign [resolve_delay $command $words] words note
  }
  if {$note ne ""} {
    puts $stream "# $note"
  }
  puts $stream [join [concat $command [lmap word $words { as_sdc $word }]] " "]
}

puts $stream "\n$rule\n# Analysis\n$rule"
puts $stream "\n# The clocks run through the built tree, and early and late paths are timed"
puts $stream "# apart, as at sign-off"
puts $stream "set_propagated_clock \[all_clocks\]"
puts $stream "set_operating_conditions -analysis_type on_chip_variation"
close $stream

foreach {clock reference} [array get references] {
  lassign $reference name early late
  puts [format "%s: reference %s, early %.3f ps, late %.3f ps" $clock $name $early $late]
}
puts "Wrote $output with [llength $calls] commands"
