# ============================================================================
# spare_slack.tcl
# Slack of the registers that each spare cluster serves
# ============================================================================

set database    $::env(SPARE_SLACK_DATABASE)
set tables      $::env(SPARE_SLACK_TABLES)
set report_file $::env(SPARE_SLACK_REPORT)
set level       $::env(SPARE_LEVEL)
set reach_limit $::env(SPARE_REACH)
set spare_cost  $::env(SPARE_COST)
set used_list   $::env(SPARE_USED)

source [file join [file dirname [info script]] spare_read.tcl]

# ============================================================================
# Register slack of each check and mode
# ============================================================================

# setup or hold -> list of {mode corner slacks}, slacks by register as
# {ps pin}, with "-" where the register has no timing
set checks [dict create setup {} hold {}]
foreach table $tables {
  if {![file readable $table]} {
    fail "no register slack table $table"
    continue
  }
  set channel [open $table]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {![regexp {^# check (setup|hold) mode (\S+) corner (\S+)$} [lindex $lines 0] -> check mode corner]} {
    fail "register slack table $table has no line naming its check, mode and corner"
    continue
  }
  set slacks [dict create]
  foreach line $lines {
    if {[string match #* $line]} continue
    lassign [split $line \t] register slack pin
    dict set slacks $register [list $slack $pin]
  }
  dict lappend checks $check [list $mode $corner $slacks]
}
dict for {check runs} $checks {
  if {![llength $runs]} {
    fail "no register slack table of $check"
  }
}

# ============================================================================
# Registers and clusters
# ============================================================================

read_spare_database $database $report_file
read_used_spares $used_list
read_spare_cells
if {![dict size $clusters]} {
  fail "no spare clusters (spareNN_*) in $database"
}
if {![llength $registers]} {
  fail "no registers in $database"
}

set centres [dict create]
dict for {cluster box} [cluster_boxes] {
  dict set centres $cluster [box_centre $box]
}

# ============================================================================
# Registers served by each cluster
# ============================================================================

# A register is served by its nearest cluster, centre to centre, if that
# cluster lies within the reach. Each cluster also keeps its count of
# registers within the reach and its nearest register.
set served  [dict create]
set within  [dict create]
set closest [dict create]
foreach cluster [dict keys $centres] {
  dict set served  $cluster {}
  dict set within  $cluster 0
  dict set closest $cluster {Inf -}
}
set beyond {}
set server [dict create]
foreach inst $registers {
  set name  [plain [$inst getName]]
  set point [centre $inst]
  set best Inf
  dict for {cluster spot} $centres {
    set gap [distance $point $spot]
    if {$gap < $best} {
      set best $gap
      set nearest $cluster
    }
    if {$gap <= $reach_limit} {
      dict incr within $cluster
    }
    if {$gap < [lindex [dict get $closest $cluster] 0]} {
      dict set closest $cluster [list $gap $name]
    }
  }
  if {$best > $reach_limit} {
    lappend beyond $name
  } else {
    dict lappend served $nearest $name
    dict set server $name $nearest
  }
}

# Worst slack of a register over the modes of a check: {ps mode corner pin},
# or {} where no mode times it
proc worst_of {check register} {
  set worst {}
  foreach run [dict get $::checks $check] {
    lassign $run mode corner slacks
    if {![dict exists $slacks $register]} continue
    lassign [dict get $slacks $register] slack pin
    if {![string is double -strict $slack]} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $mode $corner $pin]
    }
  }
  return $worst
}

# ============================================================================
# Slack of each cluster
# ============================================================================

set rows {}
set idle_rows {}
set lines {}
set untimed [dict create setup {} hold {}]
set short 0
set total 0
set overall [dict create setup {} hold {}]
foreach cluster [lsort [dict keys $centres]] {
  lassign [dict get $centres $cluster] x y
  set members [dict get $served $cluster]
  incr total [llength $members]
  # A cluster that is nearest to no register still serves a fix on any
  # register within its reach, so it is listed. One with no register
  # within the reach can serve none and fails.
  if {![llength $members]} {
    lassign [dict get $closest $cluster] gap name
    set count [dict get $within $cluster]
    set owner [expr {[dict exists $server $name] ? [dict get $server $name] : "-"}]
    if {!$count} {
      fail [format "cluster %s at %.3f, %.3f um has no register within the reach of %s um, nearest %.3f um" \
        $cluster $x $y $reach_limit $gap]
    }
    lappend rows [list $cluster [format %.3f $x] [format %.3f $y] 0 - - - - - - -]
    lappend idle_rows [list $cluster $count $name [format %.3f $gap] $owner]
    lappend lines [format "cluster %s at %.3f, %.3f um: no register, %d within the reach, nearest %s at %.3f um" \
      $cluster $x $y $count $name $gap]
    continue
  }

  set row [list $cluster [format %.3f $x] [format %.3f $y] [llength $members]]
  set text [format "cluster %s at %.3f, %.3f um: %d %s" $cluster $x $y [llength $members] \
    [expr {[llength $members] == 1 ? "register" : "registers"}]]
  foreach check {setup hold} {
    set worst {}
    foreach register $members {
      set found [worst_of $check $register]
      if {![llength $found]} {
        dict lappend untimed $check $register
      } elseif {![llength $worst] || [lindex $found 0] < [lindex $worst 0]} {
        set worst $found
      }
    }
    if {![llength $worst]} {
      lappend row - - -
      append text ", no $check slack"
      if {$check eq "setup"} {
        lappend row -
      }
      continue
    }
    lassign $worst slack mode corner pin
    set previous [dict get $overall $check]
    if {![llength $previous] || $slack < [lindex $previous 0]} {
      dict set overall $check $worst
    }
    lappend row [format %.1f $slack] "$mode $corner" $pin
    append text [format ", %s %.1f ps at %s in %s (%s)" $check $slack $corner $mode $pin]
    if {$check eq "setup"} {
      set margin [expr {$slack - $spare_cost}]
      incr short [expr {$margin < 0}]
      lappend row [format %.1f $margin]
      append text [format ", margin %.1f ps" $margin]
    }
  }
  lappend rows $row
  lappend lines $text
}

dict for {check names} $untimed {
  if {[llength $names]} {
    fail "[llength $names] served registers have no $check slack in any mode, first [lindex $names 0]"
  }
}

# ============================================================================
# Report
# ============================================================================

set verdict PASS
if {[llength $failures]} {
  set verdict "FAIL ([llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}])"
}
set summary "spare slack $level: $verdict, [dict size $centres] clusters serve $total registers"
append summary ", [llength $idle_rows] [expr {[llength $idle_rows] == 1 ? "serves" : "serve"}] none"
append summary ", [llength $beyond] beyond the reach of $reach_limit um"
foreach check {setup hold} {
  if {[llength [dict get $overall $check]]} {
    lassign [dict get $overall $check] slack mode corner
    append summary [format ", worst %s %.1f ps at %s in %s" $check $slack $corner $mode]
  }
}
append summary ", $short clusters under the spare's $spare_cost ps"

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Slack of the registers that each spare cluster serves, $level"
puts $channel "database    $database"
foreach table $tables {
  puts $channel "slack table $table"
}
puts $channel "reach       $reach_limit um, register centre to the nearest cluster centre"
puts $channel "spare cost  $spare_cost ps of setup slack for a fix through a spare at the reach"
puts $channel ""
puts $channel "Each slack is the worst over the tables above of every path that ends at a served register's data"
puts $channel "pins or starts at its outputs. The margin is the setup slack less the spare cost."
puts $channel ""
set format "%-7s %9s %9s %9s %9s %9s %-16s %-56s %9s %-16s %s"
puts $channel [format $format cluster "x um" "y um" registers "setup ps" "margin ps" "setup in" \
  "worst setup pin" "hold ps" "hold in" "worst hold pin"]
foreach row $rows {
  lassign $row cluster x y count setup setup_in setup_pin margin hold hold_in hold_pin
  puts $channel [format $format $cluster $x $y $count $setup $margin $setup_in $setup_pin $hold $hold_in $hold_pin]
}
puts $channel ""
if {[llength $idle_rows]} {
  puts $channel "Clusters that are nearest to no register, with the registers within their reach and the nearest one"
  set format "%-7s %13s %-56s %9s %s"
  puts $channel [format $format cluster "within reach" "nearest register" "um" "its cluster"]
  foreach row $idle_rows {
    puts $channel [format $format {*}$row]
  }
  puts $channel ""
}
if {[llength $beyond]} {
  puts $channel "Registers beyond the reach of every cluster: [llength $beyond], first [lindex $beyond 0]"
  puts $channel ""
}
foreach message $failures {
  puts $channel "FAIL $message"
}
puts $channel $summary
close $channel

puts [join $lines \n]
foreach message $failures {
  puts "FAIL $message"
}
puts $summary
puts "report in $report_file"
exit [expr {[llength $failures] > 0}]
