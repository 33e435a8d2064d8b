# ============================================================================
# check_spares.tcl
# Spare cells and revision ties of a final database
# ============================================================================

set database     $::env(SPARE_DATABASE)
set report_file  $::env(SPARE_REPORT)
set level        $::env(SPARE_LEVEL)
set reach_limit  $::env(SPARE_REACH)
set clock_ports  $::env(SPARE_CLOCKS)
set used_list    $::env(SPARE_USED)
set revision_rtl $::env(REVISION_RTL)

source [file join [file dirname [info script]] spare_read.tcl]
read_spare_database $database $report_file

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc name_of {object} {
  if {$object eq "NULL" || $object eq ""} {
    return "-"
  }
  return [plain [$object getName]]
}

proc is_port {term} {
  return [string match *dbBTerm* $term]
}

proc pin_name {term} {
  if {[is_port $term]} {
    return "port [plain [$term getName]]"
  }
  return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}
                || [string match TIE* [[$inst getMaster] getName]]}]
}

proc is_clock_gate {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] ne "BLOCK" && [$master findMTerm GCLK] ne "NULL"}]
}

# Buffers and inverters: one signal in, one signal out, no state
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK" || [is_tie $inst]} {
    return 0
  }
  return [expr {[llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [$master getType] ne "BLOCK" && ![is_tie $inst]}]
}

proc clock_pin {inst} {
  foreach iterm [signal_pins $inst INPUT] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock of a flip-flop
# ----------------------------------------------------------------------------
# Back from a clock pin through buffers and inverters, and through clock
# gates where gated is 1, to a port. Returns the port or a reason, and the
# number of cells passed.
proc trace_clock {iterm gated} {
  set stages 0
  set net [$iterm getNet]
  while {$stages < 64} {
    if {$net eq "NULL"} {
      return [list "" "floating" $stages]
    }
    set sources [drivers $net]
    if {[llength $sources] != 1} {
      return [list "" "[llength $sources] drivers on [plain [$net getName]]" $stages]
    }
    set source [lindex $sources 0]
    if {[is_port $source]} {
      return [list [plain [$source getName]] "" $stages]
    }
    set inst [$source getInst]
    if {[is_tie $inst]} {
      return [list "" "tied by [plain [$inst getName]]" $stages]
    }
    if {[is_repeater $inst]} {
      set next [lindex [signal_pins $inst INPUT] 0]
    } elseif {[is_clock_gate $inst] && $gated} {
      set next [$inst findITerm CLK]
    } elseif {[is_clock_gate $inst]} {
      return [list "" "behind clock gate [plain [$inst getName]]" $stages]
    } else {
      return [list "" "driven by [pin_name $source] ([[$inst getMaster] getName])" $stages]
    }
    set net [$next getNet]
    incr stages
  }
  return [list "" "no port within $stages cells" $stages]
}

# ----------------------------------------------------------------------------
# Spares used by metal sets
# ----------------------------------------------------------------------------
foreach entry [read_used_spares $used_list] {
  lassign $entry number line
  fail "$used_list line $number does not read as a spare name: $line"
}

# ----------------------------------------------------------------------------
# Spare cells, registers and ties
# ----------------------------------------------------------------------------
read_spare_cells
foreach name $misnamed {
  fail "spare name $name does not read as spareNN_role"
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
if {![llength $spares]} {
  fail "no spare cells (spareNN_*) in $database"
}

dict for {name found} $used {
  if {![dict exists $names $name]} {
    fail "used spare $name of $used_list is not in $database"
  }
}

proc cluster_of {inst} {
  if {[regexp {^spare([0-9][0-9])_} [plain [$inst getName]] -> cluster]} {
    return $cluster
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cluster mix
# ----------------------------------------------------------------------------
# Cells of one cluster, all RVT
set mix {
  INVx2_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    1
  NAND2x1_ASAP7_75t_R  1
  NOR2x1_ASAP7_75t_R   1
  AND2x2_ASAP7_75t_R   1
  OR2x2_ASAP7_75t_R    1
  XNOR2x1_ASAP7_75t_R  1
  AOI21x1_ASAP7_75t_R  1
  OAI21x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R   1
  DFFHQNx1_ASAP7_75t_R 2
  TIELOx1_ASAP7_75t_R  1
  TIEHIx1_ASAP7_75t_R  1
}

# ----------------------------------------------------------------------------
# Connections of each spare
# ----------------------------------------------------------------------------
set rows {}
set flop_clocks [dict create]
foreach inst $spares {
  set name     [plain [$inst getName]]
  set master   [$inst getMaster]
  set cluster  [cluster_of $inst]
  set location [$inst getLocation]
  set status   [string tolower [$inst getPlacementStatus]]
  set judged   [expr {![is_used $inst]}]
  if {!$judged} {
    set status used
  }

  if {$judged && ![dict exists $mix [$master getName]]} {
    fail "spare $name is [$master getName], not a master of the cluster mix"
  }

  # Supply
  set supply {}
  foreach {pin rail} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    set net_name "-"
    if {$iterm ne "NULL"} {
      set net_name [name_of [$iterm getNet]]
    }
    lappend supply $net_name
    if {$judged && $net_name ne $rail} {
      fail "spare $name/$pin is on [expr {$net_name eq "-" ? "no net" : "net $net_name"}], not $rail"
    }
  }

  # Inputs on tie cells, clock from the ungated root
  set clock_net "-"
  set clock_port "-"
  set sources {}
  foreach iterm [signal_pins $inst INPUT] {
    set pin [pin_name $iterm]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_net [name_of [$iterm getNet]]
      lassign [trace_clock $iterm 0] port reason stages
      if {$port ne ""} {
        set clock_port "$port ($stages)"
      }
      if {!$judged} continue
      if {$port eq ""} {
        fail "spare clock $pin is not on the ungated root of a clock: $reason"
      } elseif {$port ni $clock_ports} {
        fail "spare clock $pin traces to port $port, not to [join $clock_ports { or }]"
      } else {
        dict set flop_clocks $inst $port
      }
      continue
    }
    set net [$iterm getNet]
    set source {}
    if {$net ne "NULL"} {
      set source [drivers $net]
    }
    if {[llength $source] == 1 && ![is_port $source] && [is_tie [$source getInst]]} {
      lappend sources [plain [[$source getInst] getName]]
    } elseif {!$judged} {
      continue
    } elseif {![llength $source]} {
      fail "spare input $pin is not driven by a tie cell: floating"
    } elseif {[llength $source] > 1} {
      fail "spare input $pin is not driven by a tie cell: [llength $source] drivers"
    } else {
      fail "spare input $pin is not driven by a tie cell: driven by [pin_name $source]"
    }
  }

  # Outputs unloaded. A tie cell may serve the spare inputs of its own
  # cluster and nothing else.
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {!$judged || $net eq "NULL"} continue
    set extra {}
    foreach load [loads $net] {
      if {[is_tie $inst] && ![is_port $load] && [cluster_of [$load getInst]] eq $cluster
          && [[$load getMTerm] getSigType] ne "CLOCK"} continue
      lappend extra [pin_name $load]
    }
    if {[llength $extra]} {
      fail "spare output [pin_name $iterm] has [llength $extra] load(s): [join [lrange $extra 0 4] {, }]"
    }
  }

  if {![llength $sources]} {
    set sources -
  }
  lappend rows [list $name [$master getName] [um [lindex $location 0]] [um [lindex $location 1]] $status \
    {*}$supply $clock_net $clock_port [join [lsort -unique $sources] ,]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Used spares keep their place in the box but leave the mix and the reach.
set centres      [dict create]
set gate_centres [dict create]
set flop_centres [dict create]
set cluster_rows {}
set boxes        [cluster_boxes]
foreach cluster [lsort [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  set count [dict create]
  set taken [dict create]
  set clocks {}
  set gates 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[is_used $inst]} {
      dict incr taken $master
    } else {
      dict incr count $master
      if {[dict exists $flop_clocks $inst]} {
        lappend clocks [dict get $flop_clocks $inst]
      }
      incr gates [is_gate $inst]
    }
  }
  lassign [dict get $boxes $cluster] x0 y0 x1 y1
  set centre [box_centre [dict get $boxes $cluster]]
  dict set centres $cluster $centre
  if {$gates} {
    dict set gate_centres $cluster $centre
  }
  set clocks [lsort -unique $clocks]
  foreach clock $clocks {
    dict set flop_centres $clock $cluster $centre
  }

  set missing {}
  set extra {}
  foreach {master need} $mix {
    if {[dict exists $taken $master]} {
      set need [expr {$need - [dict get $taken $master]}]
    }
    set have 0
    if {[dict exists $count $master]} {
      set have [dict get $count $master]
    }
    if {$have < $need} {
      lappend missing "[expr {$need - $have}] $master"
    } elseif {$have > $need} {
      lappend extra "[expr {$have - $need}] $master"
    }
  }
  if {[llength $missing]} {
    fail "cluster $cluster misses [join $missing {, }]"
  }
  if {[llength $extra]} {
    fail "cluster $cluster holds more than its mix: [join $extra {, }]"
  }
  lappend cluster_rows [list $cluster [llength $insts] [dict size $taken] \
    [format %.3f [lindex $centre 0]] [format %.3f [lindex $centre 1]] \
    [format %.3f [expr {($x1 - $x0) / double($dbu)}]] [format %.3f [expr {($y1 - $y0) / double($dbu)}]] \
    [expr {[llength $clocks] ? [join $clocks ,] : "-"}]]
}

# ----------------------------------------------------------------------------
# Count and area by master
# ----------------------------------------------------------------------------
set by_master [dict create]
foreach inst $spares {
  dict incr by_master [[$inst getMaster] getName]
}
set area_rows {}
set total_area 0.0
foreach master [lsort [dict keys $by_master]] {
  set count [dict get $by_master $master]
  set cell  [[ord::get_db] findMaster $master]
  set each  [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $count * $each}]
  lappend area_rows [list $master $count [format %.4f $each] [format %.4f [expr {$count * $each}]]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Gates count from the nearest cluster with an unused gate, flip-flops from
# the nearest cluster with an unused spare flip-flop on their own clock.
proc nearest {point spots} {
  set best Inf
  set best_cluster ""
  dict for {cluster spot} $spots {
    set gap [distance $point $spot]
    if {$gap < $best} {
      set best $gap
      set best_cluster $cluster
    }
  }
  return [list $best $best_cluster]
}

# name, registers, clusters, reach, farthest register, its cluster, beyond
set reach_rows {}
set domains [dict create]
set untraced {}
foreach inst $registers {
  lassign [trace_clock [clock_pin $inst] 1] port reason
  if {$port eq ""} {
    lappend untraced "[plain [$inst getName]] ($reason)"
  } else {
    dict lappend domains $port $inst
  }
}
if {[llength $untraced]} {
  fail "[llength $untraced] registers trace to no clock port, first [lindex $untraced 0]"
}
if {![llength $registers]} {
  fail "no registers found, so the reach cannot be measured"
}

set groups [list gates $registers $gate_centres]
foreach clock [lsort [dict keys $domains]] {
  set spots {}
  if {[dict exists $flop_centres $clock]} {
    set spots [dict get $flop_centres $clock]
  }
  lappend groups "flip-flops on $clock" [dict get $domains $clock] $spots
}
foreach {group members spots} $groups {
  set reach 0.0
  set farthest "-"
  set farthest_cluster "-"
  set beyond 0
  if {![dict size $spots]} {
    if {[llength $members] && [dict size $clusters]} {
      fail "no cluster serves the [llength $members] registers for $group"
    }
    lappend reach_rows [list $group [llength $members] 0 - - - [llength $members]]
    continue
  }
  foreach inst $members {
    lassign [nearest [centre $inst] $spots] gap cluster
    if {$gap > $reach_limit} {
      incr beyond
    }
    if {$gap > $reach} {
      set reach $gap
      set farthest [plain [$inst getName]]
      set farthest_cluster $cluster
    }
  }
  if {$beyond} {
    fail [format "%d registers lie beyond the reach of %s um for %s, farthest %s at %.3f um from cluster %s" \
      $beyond $reach_limit $group $farthest $reach $farthest_cluster]
  }
  lappend reach_rows [list $group [llength $members] [dict size $spots] [format %.3f $reach] \
    $farthest $farthest_cluster $beyond]
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# The bit's register drives mgmt_rd_data[k] through buffers and inverters.
# Its cone runs back from D through gates and stops at registers, ports and
# tie cells.
proc port_register {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list "" "no port $port"]
  }
  set net [$bterm getNet]
  for {set stages 0} {$stages < 64} {incr stages} {
    set sources [drivers $net]
    if {[llength $sources] != 1 || [is_port [lindex $sources 0]]} {
      return [list "" "[plain [$net getName]] has [llength $sources] drivers"]
    }
    set inst [[lindex $sources 0] getInst]
    if {[is_register [$inst getMaster]]} {
      return [list $inst ""]
    }
    if {![is_repeater $inst]} {
      return [list "" "$port is driven by [plain [$inst getName]], not a buffer, inverter or register"]
    }
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return [list "" "[plain [$inst getName]] has a floating input"]
    }
  }
  return [list "" "no register within $stages cells of $port"]
}

proc cone_pins {register} {
  set pins [dict create]
  set seen [dict create]
  set start [$register findITerm D]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return $pins
  }
  set queue [list [$start getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach source [drivers $net] {
      if {[is_port $source]} continue
      set inst [$source getInst]
      if {![is_gate $inst]} continue
      foreach iterm [signal_pins $inst INPUT] {
        dict set pins $iterm 1
        if {[$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return $pins
}

# The expected code is the RTL's REVISION parameter.
set revision ""
if {$revision_rtl ne ""} {
  if {![file readable $revision_rtl]} {
    fail "no RTL $revision_rtl to take the revision from"
  } else {
    set channel [open $revision_rtl]
    set codes [regexp -all -inline {\mREVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\s*;} [read $channel]]
    close $channel
    if {[llength $codes] != 2} {
      fail "$revision_rtl gives no single REVISION = 8'hNN"
    } else {
      set revision [format 0x%02X [expr {"0x[lindex $codes 1]"}]]
    }
  }
}

set revision_rows {}
if {$revision ne ""} {
  set found 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set value [expr {($revision >> $bit) & 1}]
    set used_name     "u_status.g_revision\[$bit\].u_tie_[expr {$value ? "high" : "low"}]"
    set opposite_name "u_status.g_revision\[$bit\].u_tie_[expr {$value ? "low" : "high"}]"
    set used_tie ""
    set opposite ""
    if {[dict exists $names $used_name]} {
      set used_tie [dict get $names $used_name]
    }
    if {[dict exists $names $opposite_name]} {
      set opposite [dict get $names $opposite_name]
    }
    incr found [expr {($used_tie ne "") + ($opposite ne "")}]
    set port "mgmt_rd_data\[$bit\]"
    set row [list $bit $value $used_name - - - - $opposite_name - -]

    if {$used_tie eq ""} {
      fail "revision bit $bit: no $used_name"
    } else {
      set place [$used_tie getLocation]
      lset row 3 "[um [lindex $place 0]],[um [lindex $place 1]]"
      set net [[lindex [signal_pins $used_tie OUTPUT] 0] getNet]
      set bit_loads {}
      if {$net ne "NULL"} {
        set bit_loads [loads $net]
      }
      lassign [port_register $port] register reason
      if {$register eq ""} {
        fail "revision bit $bit: $reason"
      } else {
        lset row 6 [plain [$register getName]]
      }
      if {[llength $bit_loads] != 1} {
        fail "revision bit $bit: $used_name drives [llength $bit_loads] loads, not one gate input in the cone of $port"
      } else {
        set load [lindex $bit_loads 0]
        lset row 4 [pin_name $load]
        if {[is_port $load] || ![is_gate [$load getInst]]} {
          fail "revision bit $bit: $used_name drives [pin_name $load], not a gate input"
        } else {
          set reader_gap [distance [centre $used_tie] [centre [$load getInst]]]
          lset row 5 [format %.3f $reader_gap]
          if {$reader_gap > 5.0} {
            fail [format "revision bit %d: %s stands %.3f um from its reader %s, more than 5 um" \
              $bit $used_name $reader_gap [pin_name $load]]
          }
          if {$register ne "" && ![dict exists [cone_pins $register] $load]} {
            fail "revision bit $bit: [pin_name $load] on $used_name is not in the cone of $port"
          }
        }
      }
    }

    if {$opposite eq ""} {
      fail "revision bit $bit: no $opposite_name"
    } else {
      set place [$opposite getLocation]
      lset row 8 "[um [lindex $place 0]],[um [lindex $place 1]]"
      set net [[lindex [signal_pins $opposite OUTPUT] 0] getNet]
      if {$net eq "NULL"} {
        fail "revision bit $bit: $opposite_name has no output net"
      } elseif {[llength [loads $net]]} {
        fail "revision bit $bit: $opposite_name drives [llength [loads $net]] load(s),\
          first [pin_name [lindex [loads $net] 0]]"
      }
      if {$used_tie ne ""} {
        set gap [distance [centre $used_tie] [centre $opposite]]
        lset row 9 [format %.3f $gap]
        if {$gap > 1.5} {
          fail [format "revision bit %d: %s stands %.3f um from %s, more than 1.5 um" \
            $bit $opposite_name $gap $used_name]
        }
      }
    }
    lappend revision_rows $row
  }
  if {!$found} {
    fail "no revision ties (u_status.g_revision\[k\].u_tie_high, u_tie_low) in $database"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc table {channel format header rows} {
  puts $channel [format $format {*}$header]
  foreach row $rows {
    puts $channel [format $format {*}$row]
  }
  puts $channel ""
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Spare check of $level"
puts $channel "database     $database"
puts $channel "used spares  [dict size $used] listed in $used_list"
if {$revision ne ""} {
  puts $channel "revision     $revision from REVISION in $revision_rtl"
} elseif {$revision_rtl ne ""} {
  puts $channel "revision     - (none read from $revision_rtl)"
}
puts $channel ""

puts $channel "Spare cells (place in um, clock port with the number of cells passed)"
table $channel "%-22s %-22s %9s %9s %-7s %-7s %-7s %-28s %-14s %s" \
  {cell master x y status VDD VSS "clock net" "clock port" "inputs from"} $rows

puts $channel "Clusters (centre and extent of the box around their cells in um, clocks of their spare flip-flops)"
table $channel "%-8s %5s %5s %10s %10s %8s %8s %s" {cluster cells used x y width height clocks} $cluster_rows

puts $channel "Count and area by master"
table $channel "%-22s %6s %10s %10s" {master count "um2 each" um2} \
  [concat $area_rows [list [list total [llength $spares] "" [format %.4f $total_area]]]]

puts $channel "Reach (limit $reach_limit um, register centre to cluster centre)"
table $channel "%-22s %9s %8s %9s %-48s %-8s %6s" \
  {group registers clusters "reach um" "farthest register" cluster beyond} $reach_rows

if {$revision ne ""} {
  puts $channel "Revision ties of code $revision (place in um, distances centre to centre in um)"
  table $channel "%-3s %-5s %-34s %-16s %-12s %6s %-40s %-34s %-16s %8s" \
    {bit value "used tie" place "load gate" gap register opposite place distance} $revision_rows
}

foreach message $failures {
  puts $channel "FAIL $message"
}
set verdict PASS
if {[llength $failures]} {
  set verdict "FAIL ([llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}])"
}
set overall 0.0
foreach row $reach_rows {
  if {[string is double -strict [lindex $row 3]]} {
    set overall [expr {max($overall, [lindex $row 3])}]
  }
}
set summary [format "spare check %s: %s, %d spares in %d clusters, reach %.3f um of %s" \
  $level $verdict [llength $spares] [dict size $clusters] $overall $reach_limit]
puts $channel $summary
close $channel

foreach message $failures {
  puts "FAIL $message"
}
puts $summary
puts "report in $report_file"
exit [expr {[llength $failures] > 0}]
