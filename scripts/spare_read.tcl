# ============================================================================
# spare_read.tcl
# Database, spare clusters and registers of the spare checks
# ============================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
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

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# A check that cannot read its database has failed, and its report says so.
proc read_spare_database {database report_file} {
  if {![file readable $database]} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel "FAIL no database $database"
    close $channel
    puts "FAIL no database $database"
    exit 1
  }
  read_db $database
  set ::block [ord::get_db_block]
  set ::dbu   [$::block getDefUnits]
}

# ----------------------------------------------------------------------------
# Spares used by metal sets
# ----------------------------------------------------------------------------
# Fills used with the names of the list and returns the lines that read as
# no spare name, each as {number text}.
proc read_used_spares {used_list} {
  set ::used [dict create]
  if {![file readable $used_list]} {
    fail "no list of used spares $used_list"
    return {}
  }
  set channel [open $used_list]
  set number 0
  set unread {}
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^spare[0-9][0-9]_[A-Za-z0-9_]+$} $line]} {
      dict set ::used $line 0
    } else {
      lappend unread [list $number $line]
    }
  }
  close $channel
  return $unread
}

proc is_used {inst} {
  return [dict exists $::used [plain [$inst getName]]]
}

# ----------------------------------------------------------------------------
# Spare cells and registers
# ----------------------------------------------------------------------------
# Cells named spareNN_role form cluster NN. A register is any other
# flip-flop, or a used spare flip-flop, which a metal set has made logic.
proc read_spare_cells {} {
  set ::spares    {}
  set ::clusters  [dict create]
  set ::registers {}
  set ::names     [dict create]
  set ::misnamed  {}
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    dict set ::names $name $inst
    if {[regexp {^spare([0-9][0-9])_[A-Za-z0-9_]+$} $name -> cluster]} {
      lappend ::spares $inst
      dict lappend ::clusters $cluster $inst
    } elseif {[string match spare* $name]} {
      lappend ::misnamed $name
    } elseif {[is_register [$inst getMaster]]} {
      lappend ::registers $inst
    }
  }
  dict for {name found} $::used {
    if {[dict exists $::names $name] && [is_register [[dict get $::names $name] getMaster]]} {
      lappend ::registers [dict get $::names $name]
    }
  }
}

# Box around the cells of each cluster in database units, used cells
# included, and its centre in um
proc cluster_boxes {} {
  set boxes [dict create]
  foreach cluster [lsort [dict keys $::clusters]] {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst [dict get $::clusters $cluster] {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set boxes $cluster [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]]
}
