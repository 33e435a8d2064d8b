# ============================================================================
# handoff_check_views.tcl
# Abstract LEF, DEF and netlist of a level read back
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}
set name $::env(DESIGN_NAME)
set dir  $::env(HANDOFF_DIR)
set faults {}

proc figure {file key} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$key (.*)$" $text -> value]} {
    error "no $key in $file"
  }
  return $value
}
set figures $dir/readback/netlist_figures.txt

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $dir/$name.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $name]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$name.lef holds no macro $name"
}
set lef_pins [lsort [lmap pin [$master getMTerms] { $pin getName }]]
set lef_supplies [lsort [lmap pin [$master getMTerms] { if {[$pin getSigType] ni {POWER GROUND}} continue; $pin getName }]]
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
read_def $dir/$name.def
set block [ord::get_db_block]
set die [$block getDieArea]
set instances [llength [$block getInsts]]
set def_pins [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]

if {[$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
  lappend faults "LEF size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
}
set missing [lmap pin $def_pins { if {$pin in $lef_pins} continue; set pin }]
if {[llength $missing]} {
  lappend faults "[llength $missing] DEF pins not in the LEF, first [lindex $missing 0]"
}
if {$lef_supplies ne [lsort [figure $figures supply_ports]]} {
  lappend faults "LEF supply pins $lef_supplies, netlist [figure $figures supply_ports]"
}
set top_level [[[ord::get_db_tech] findLayer $::env(HANDOFF_TOP_LAYER)] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level && [$layer getName] ni $obstructed} {
    lappend faults "no obstruction on [$layer getName]"
  }
}
if {$instances != [figure $figures instances]} {
  lappend faults "DEF has $instances instances, the database [figure $figures instances]"
}

set report [open $dir/readback/views.txt w]
puts $report [format "%-22s %s" "LEF macro" "$name, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"]
puts $report [format "%-22s %s" "LEF pins" "[llength $lef_pins], supplies $lef_supplies"]
puts $report [format "%-22s %s" "LEF obstructions" [join $obstructed " "]]
puts $report [format "%-22s %s" "DEF die" "[expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um"]
puts $report [format "%-22s %s" "DEF pins" [llength $def_pins]]
puts $report [format "%-22s %s" "DEF instances" $instances]
puts $report [format "%-22s %s" "Faults" [llength $faults]]
foreach fault $faults {
  puts $report "  $fault"
}
close $report
if {[llength $faults]} {
  error "[llength $faults] faults: [join $faults {; }]"
}
puts "LEF and DEF of $name read back, no fault"
