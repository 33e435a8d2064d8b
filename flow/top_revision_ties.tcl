# ============================================================================
# top_revision_ties.tcl
# Revision tie pairs beside the gates that read them
# ============================================================================

# Each bit of the revision code has a TIEHIx1 and a TIELOx1 of its own. The
# used one drives one gate input and the other's net stays unloaded, so that a
# metal edit can flip the bit. Repair would fold the used ties of equal value
# into one, so cells and nets are kept from it before repair_design runs.
# Sourced after spares.tcl, whose place search it shares.
set revision_ties {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_status\.g_revision\[(\d+)\]\.u_tie_(high|low)$} $name -> bit level]} {
    dict set revision_ties $bit $level $inst
  }
}
if {[dict size $revision_ties] != 8} {
  error "[dict size $revision_ties] revision bits with tie cells, not 8"
}

set pairs {}
foreach bit [lsort -integer [dict keys $revision_ties]] {
  set loaded {}
  foreach level {high low} {
    if {![dict exists $revision_ties $bit $level]} {
      error "revision bit $bit has no tie_$level cell"
    }
    set tie [dict get $revision_ties $bit $level]
    set output [lindex [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "[$tie getName] drives no net"
    }
    set loads [lmap iterm [$net getITerms] { if {$iterm eq $output} continue; set iterm }]
    if {[llength $loads] + [llength [$net getBTerms]] > 1} {
      error "[$net getName] has [llength $loads] loads, not one or none"
    }
    if {[llength $loads]} {
      lappend loaded [list $tie [lindex $loads 0]]
    }
    set_dont_touch [$tie getName]
    set_dont_touch [$net getName]
  }
  if {[llength $loaded] != 1} {
    error "revision bit $bit has [llength $loaded] loaded ties, not one"
  }
  lassign [lindex $loaded 0] used pin
  set other [dict get $revision_ties $bit [expr {[string match *high [$used getName]] ? "low" : "high"}]]
  lappend pairs [list $bit $used $other $pin]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# The placement is legal here, so each pair goes on free sites nearest to the
# pin that it drives, the used tie on the side of the pin.
set tie_taken [taken_by {apply {{inst} { return 1 }}}]
foreach pair $pairs {
  lassign $pair bit used other pin
  set width [expr {[[$used getMaster] getWidth] + [[$other getMaster] getWidth]}]
  set pin_centre [centre [$pin getBBox]]
  lassign [free_place $width 1 $pin_centre tie_taken] x y
  if {$x + $width / 2 >= [lindex $pin_centre 0]} {
    set order [list $used $other]
  } else {
    set order [list $other $used]
  }
  foreach tie $order {
    $tie setOrient [orient_at $x $y]
    $tie setLocation $x $y
    set x [expr {$x + [[$tie getMaster] getWidth]}]
  }
}

detailed_placement
foreach pair $pairs {
  [lindex $pair 1] setPlacementStatus FIRM
  [lindex $pair 2] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Added to the end of the spare report
proc write_revision_report {file} {
  set dbu [$::block getDbUnitsPerMicron]
  set report [open $file a]
  puts $report ""
  puts $report "Revision ties"
  puts $report ""
  puts $report [format "%-4s %-10s %-28s %14s %14s" Bit "Used tie" "Gate input" "To input (um)" "To other (um)"]
  foreach pair $::pairs {
    lassign $pair bit used other pin
    puts $report [format "%-4d %-10s %-28s %14.2f %14.2f" $bit [lindex [split [$used getName] _] end] \
                    [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
                    [expr {[spare_distance [centre [$used getBBox]] [centre [$pin getBBox]]] / $dbu}] \
                    [expr {[spare_distance [centre [$used getBBox]] [centre [$other getBBox]]] / $dbu}]]
  }
  close $report
}
