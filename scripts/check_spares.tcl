# ============================================================================
# check_spares.tcl
# Spare cells and revision ties of a final database
# ============================================================================

set database     $::env(SPARE_DATABASE)
set report_file  $::env(SPARE_REPORT)
set level        $::env(SPARE_LEVEL)
set reach_limit  $::env(SPARE_REACH)
set clock_ports  $::env(SPARE_CLOCKS)
set revision     $::env(REVISION_CODE)

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# A check that cannot read its database has failed.
if {![file readable $database]} {
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel "FAIL no database $database"
  close $channel
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc name_of {object} {
  if {$object eq "NULL" || $object eq ""} {
    return "-"
  }
  return [plain [$object getName]]
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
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

proc is_register {master} {
  if {![$master isSequential] || [$master getType] eq "BLOCK"} {
    return 0
  }
  set clocked 0
  set stored 0
  foreach mterm [$master getMTerms] {
    incr clocked [expr {[$mterm getSigType] eq "CLOCK"}]
    incr stored  [string match Q* [$mterm getName]]
  }
  return [expr {$clocked && $stored}]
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
  return [expr {![$master isSequential] && [$master getType] ni {BLOCK CORE_TIEHIGH CORE_TIELOW}
                && ![is_tie $inst]}]
}

# ----------------------------------------------------------------------------
# Clock of a flip-flop
# ----------------------------------------------------------------------------
# Back from a clock pin through buffers, inverters and clock gates to a port.
# Returns the port or a reason, and the number of cells passed.
proc trace_clock {iterm} {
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
    if {[string match *dbBTerm* $source]} {
      return [list [plain [$source getName]] "" $stages]
    }
    set inst [$source getInst]
    if {[is_tie $inst]} {
      return [list "" "tied by [plain [$inst getName]]" $stages]
    }
    if {[is_clock_gate $inst]} {
      set next [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set next [lindex [signal_pins $inst INPUT] 0]
    } else {
      return [list "" "driven by [pin_name $source] ([[$inst getMaster] getName])" $stages]
    }
    set net [$next getNet]
    incr stages
  }
  return [list "" "no port within $stages cells" $stages]
}

# ----------------------------------------------------------------------------
# Spare cells, registers and ties
# ----------------------------------------------------------------------------
set spares    {}
set clusters  [dict create]
set registers {}
set names     [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set names $name $inst
  if {[regexp {^spare([0-9][0-9])_[A-Za-z0-9_]+$} $name -> cluster]} {
    lappend spares $inst
    dict lappend clusters $cluster $inst
  } elseif {[string match spare* $name]} {
    fail "spare name $name does not read as spareNN_role"
  } elseif {[is_register [$inst getMaster]]} {
    lappend registers $inst
  }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
if {![llength $spares]} {
  fail "no spare cells (spareNN_*) in $database"
}

proc cluster_of {inst} {
  if {[regexp {^spare([0-9][0-9])_} [plain [$inst getName]] -> cluster]} {
    return $cluster
  }
  return ""
}

# ----------------------------------------------------------------------------
# Connections of each spare
# ----------------------------------------------------------------------------
set rows {}
foreach inst $spares {
  set name    [plain [$inst getName]]
  set master  [$inst getMaster]
  set cluster [cluster_of $inst]
  set location [$inst getLocation]

  # Supply
  set supply {}
  foreach {pin rail} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    set net_name "-"
    if {$iterm ne "NULL"} {
      set net_name [name_of [$iterm getNet]]
    }
    lappend supply $net_name
    if {$net_name eq "-"} {
      fail "spare $name/$pin is on no net, not $rail"
    } elseif {$net_name ne $rail} {
      fail "spare $name/$pin is on $net_name, not $rail"
    }
  }

  # Inputs on tie cells, clock from the tree
  set clock_net "-"
  set clock_port "-"
  set sources {}
  foreach iterm [signal_pins $inst INPUT] {
    set pin [pin_name $iterm]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      set clock_net [name_of $net]
      lassign [trace_clock $iterm] port reason stages
      if {$port eq ""} {
        fail "spare clock $pin is not on a clock tree: $reason"
      } elseif {$port ni $clock_ports} {
        fail "spare clock $pin traces to port $port, not to [join $clock_ports { or }]"
      } else {
        set clock_port "$port ($stages)"
      }
      continue
    }
    set net [$iterm getNet]
    set source {}
    if {$net ne "NULL"} {
      set source [drivers $net]
    }
    if {![llength $source]} {
      fail "spare input $pin is not driven by a tie cell: floating"
    } elseif {[llength $source] > 1} {
      fail "spare input $pin is not driven by a tie cell: [llength $source] drivers"
    } elseif {[string match *dbBTerm* $source] || ![is_tie [$source getInst]]} {
      fail "spare input $pin is not driven by a tie cell: driven by [pin_name $source]"
    } else {
      lappend sources [plain [[$source getInst] getName]]
    }
  }

  # Outputs unloaded. A tie cell may serve the spare inputs of its own
  # cluster and nothing else.
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set extra {}
    foreach load [loads $net] {
      if {[is_tie $inst] && ![string match *dbBTerm* $load] && [cluster_of [$load getInst]] eq $cluster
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
  lappend rows [list $name [$master getName] [um [lindex $location 0]] [um [lindex $location 1]] \
    [string tolower [$inst getPlacementStatus]] {*}$supply $clock_net $clock_port [join [lsort -unique $sources] ,]]
}

# ----------------------------------------------------------------------------
# Cluster mix and centres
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

set centres [dict create]
set cluster_rows {}
foreach cluster [lsort [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  set count [dict create]
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach inst $insts {
    dict incr count [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set centre [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  dict set centres $cluster $centre

  set missing {}
  foreach {master need} $mix {
    set have [expr {[dict exists $count $master] ? [dict get $count $master] : 0}]
    if {$have < $need} {
      lappend missing "[expr {$need - $have}] $master"
    }
  }
  set extra {}
  dict for {master have} $count {
    set need [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    if {$have > $need} {
      lappend extra "[expr {$have - $need}] $master"
    }
  }
  if {[llength $missing]} {
    fail "cluster $cluster misses [join $missing {, }]"
  }
  if {[llength $extra]} {
    fail "cluster $cluster holds cells beyond the mix: [join $extra {, }]"
  }
  lappend cluster_rows [list $cluster [llength $insts] [format %.3f [lindex $centre 0]] \
    [format %.3f [lindex $centre 1]] [format %.3f [expr {($x1 - $x0) / double($dbu)}]] \
    [format %.3f [expr {($y1 - $y0) / double($dbu)}]]]
}

# ----------------------------------------------------------------------------
# Count and area by master
# ----------------------------------------------------------------------------
set by_master [dict create]
foreach inst $spares {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
set area_rows {}
set total_area 0.0
foreach master [lsort [dict keys $by_master]] {
  set count [llength [dict get $by_master $master]]
  set cell  [[ord::get_db] findMaster $master]
  set each  [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $count * $each}]
  lappend area_rows [list $master $count [format %.4f $each] [format %.4f [expr {$count * $each}]]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
set reach 0.0
set farthest ""
set farthest_cluster ""
set beyond 0
if {[dict size $centres]} {
  foreach inst $registers {
    set point [centre $inst]
    set nearest Inf
    set nearest_cluster ""
    dict for {cluster spot} $centres {
      set gap [distance $point $spot]
      if {$gap < $nearest} {
        set nearest $gap
        set nearest_cluster $cluster
      }
    }
    if {$nearest > $reach_limit} {
      incr beyond
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [plain [$inst getName]]
      set farthest_cluster $nearest_cluster
    }
  }
  if {![llength $registers]} {
    fail "no registers found, so the reach cannot be measured"
  } elseif {$beyond} {
    fail [format "%d registers lie beyond the reach of %s um, farthest %s at %.3f um from cluster %s" \
      $beyond $reach_limit $farthest $reach $farthest_cluster]
  }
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
    if {[llength $sources] != 1 || [string match *dbBTerm* [lindex $sources 0]]} {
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
      if {[string match *dbBTerm* $source]} continue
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

set revision_rows {}
if {$revision ne ""} {
  set found 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set value [expr {($revision >> $bit) & 1}]
    set used_name     "u_status.g_revision\[$bit\].u_tie_[expr {$value ? "high" : "low"}]"
    set opposite_name "u_status.g_revision\[$bit\].u_tie_[expr {$value ? "low" : "high"}]"
    set used     ""
    set opposite ""
    if {[dict exists $names $used_name]} {
      set used [dict get $names $used_name]
    }
    if {[dict exists $names $opposite_name]} {
      set opposite [dict get $names $opposite_name]
    }
    incr found [expr {($used ne "") + ($opposite ne "")}]
    set port "mgmt_rd_data\[$bit\]"
    set row [list $bit $value $used_name - - - $opposite_name - - -]

    if {$used eq ""} {
      fail "revision bit $bit: no $used_name"
    } else {
      set place [$used getLocation]
      lset row 3 "[um [lindex $place 0]],[um [lindex $place 1]]"
      set output [lindex [signal_pins $used OUTPUT] 0]
      set net [$output getNet]
      set bit_loads {}
      if {$net ne "NULL"} {
        set bit_loads [loads $net]
      }
      lassign [port_register $port] register reason
      if {$register eq ""} {
        fail "revision bit $bit: $reason"
      } else {
        lset row 5 [plain [$register getName]]
      }
      if {[llength $bit_loads] != 1} {
        fail "revision bit $bit: $used_name drives [llength $bit_loads] loads, not one gate input in the cone of $port"
      } else {
        set load [lindex $bit_loads 0]
        lset row 4 [pin_name $load]
        if {[string match *dbBTerm* $load] || ![is_gate [$load getInst]]} {
          fail "revision bit $bit: $used_name drives [pin_name $load], not a gate input"
        } elseif {$register ne "" && ![dict exists [cone_pins $register] $load]} {
          fail "revision bit $bit: [pin_name $load] on $used_name is not in the cone of $port"
        }
      }
    }

    if {$opposite eq ""} {
      fail "revision bit $bit: no $opposite_name"
    } else {
      set place [$opposite getLocation]
      lset row 7 "[um [lindex $place 0]],[um [lindex $place 1]]"
      set net [[lindex [signal_pins $opposite OUTPUT] 0] getNet]
      if {$net eq "NULL"} {
        fail "revision bit $bit: $opposite_name has no output net"
      } elseif {[llength [loads $net]]} {
        fail "revision bit $bit: $opposite_name drives [llength [loads $net]] load(s), first [pin_name [lindex [loads $net] 0]]"
      }
      if {$used ne ""} {
        set gap [distance [centre $used] [centre $opposite]]
        lset row 8 [format %.3f $gap]
        if {$gap > 1.5} {
          fail [format "revision bit %d: %s stands %.3f um from %s, more than 1.5 um" $bit $opposite_name $gap $used_name]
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
puts $channel "database $database"
puts $channel ""

puts $channel "Spare cells (place in um, clock port with the number of cells passed)"
table $channel "%-22s %-22s %9s %9s %-7s %-7s %-7s %-28s %-14s %s" \
  {cell master x y status VDD VSS "clock net" "clock port" "inputs from"} $rows

puts $channel "Clusters (centre and extent of the box around their cells, um)"
table $channel "%-8s %5s %10s %10s %8s %8s" {cluster cells x y width height} $cluster_rows

puts $channel "Count and area by master"
table $channel "%-22s %6s %10s %10s" {master count "um2 each" um2} \
  [concat $area_rows [list [list total [llength $spares] "" [format %.4f $total_area]]]]

puts $channel "Reach"
puts $channel [format "registers       %d" [llength $registers]]
puts $channel [format "clusters        %d" [dict size $clusters]]
puts $channel [format "limit           %s um" $reach_limit]
if {$farthest ne ""} {
  puts $channel [format "measured        %.3f um, %s from cluster %s" $reach $farthest $farthest_cluster]
} else {
  puts $channel "measured        -"
}
puts $channel [format "beyond limit    %d" $beyond]
puts $channel ""

if {$revision ne ""} {
  puts $channel "Revision ties of code $revision (place in um, distance centre to centre)"
  table $channel "%-3s %-5s %-34s %-16s %-22s %-44s %-34s %-16s %8s" \
    {bit value "used tie" place "load gate" register opposite place distance} $revision_rows
}

foreach message $failures {
  puts $channel "FAIL $message"
}
set verdict PASS
if {[llength $failures]} {
  set verdict "FAIL ([llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}])"
}
set summary [format "spare check %s: %s, %d spares in %d clusters, reach %.3f um of %s" \
  $level $verdict [llength $spares] [dict size $clusters] $reach $reach_limit]
puts $channel $summary
close $channel

foreach message $failures {
  puts "FAIL $message"
}
puts $summary
puts "report in $report_file"
exit [expr {[llength $failures] > 0}]
