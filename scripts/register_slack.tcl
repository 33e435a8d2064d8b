# ============================================================================
# register_slack.tcl
# Worst slack at each register, one corner and mode
# ============================================================================

set database    $::env(SPARE_SLACK_DATABASE)
set parasitics  $::env(SPARE_SLACK_PARASITICS)
set constraints [split $::env(SPARE_SLACK_SDC) ,]
set corner      $::env(SPARE_SLACK_CORNER)
set mode        $::env(SPARE_SLACK_MODE)
set check       $::env(SPARE_SLACK_CHECK)
set table_file  $::env(SPARE_SLACK_TABLE)

# ============================================================================
# Inputs
# ============================================================================

file delete -force $table_file
if {$check ni {setup hold}} {
  puts "FAIL register slack: check $check is neither setup nor hold"
  exit 1
}
if {![llength $constraints]} {
  puts "FAIL no constraints for $check in $mode"
  exit 1
}

# Without the parasitics every figure would be that of ideal wires.
set inputs [list database $database parasitics $parasitics]
foreach sdc $constraints {
  lappend inputs constraints $sdc
}
foreach {kind file} $inputs {
  if {![file isfile $file]} {
    puts "FAIL no $kind $file for $check at $corner in $mode"
    exit 1
  }
}

foreach lib $::env(SPARE_SLACK_LIBS) {
  read_liberty $lib
}
read_db $database
read_spef $parasitics

# A loaded driver without parasitics means the file is not of this layout.
# Drivers without loads, such as the spare outputs, have none and pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $pin
  }
}
if {[llength $unannotated]} {
  puts "FAIL parasitics $parasitics miss [llength $unannotated] loaded drivers of $database, first [lindex $unannotated 0]"
  exit 1
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# The layout has its clock trees, so port budgets count from the mean arrival
set ::clock_tree_built 1
foreach sdc $constraints {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ============================================================================
# Slack by register
# ============================================================================

# A register's slack is the worst of the paths that end at its data pins and
# of those that start at its outputs, so it covers a fix on either side.
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set worst [dict create]
set pins  [concat [all_registers -data_pins] [all_registers -output_pins]]
foreach pin $pins {
  set register [string map {\\ ""} [get_full_name [$pin instance]]]
  set value [get_property $pin $property]
  if {![dict exists $worst $register]} {
    dict set worst $register {Inf -}
  }
  if {![string is double -strict $value] || abs($value) > 1e20} continue
  set slack [expr {[sta::time_ui_sta $value] * 1e12}]
  if {$slack < [lindex [dict get $worst $register] 0]} {
    dict set worst $register [list $slack [string map {\\ ""} [get_full_name $pin]]]
  }
}

set timed 0
set lowest Inf
set lines {}
foreach register [lsort [dict keys $worst]] {
  lassign [dict get $worst $register] slack pin
  if {$slack == Inf} {
    lappend lines "$register\t-\t-"
  } else {
    incr timed
    set lowest [expr {min($lowest, $slack)}]
    lappend lines [format "%s\t%.1f\t%s" $register $slack $pin]
  }
}

set channel [open $table_file.part w]
puts $channel "# check $check mode $mode corner $corner"
puts $channel "# database $database"
puts $channel "# parasitics $parasitics"
puts $channel [join $lines \n]
close $channel
file rename -force $table_file.part $table_file

puts [format "register slack %s in %s at %s: %d sequential cells, %d timed, worst %.1f ps" $check $mode $corner \
  [dict size $worst] $timed $lowest]
