# ============================================================================
# handoff_check_netlist.tcl
# One written netlist of a level read back and linked
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set supplies [lmap name $::env(HANDOFF_SUPPLIES) { if {[$block findBTerm $name] eq "NULL"} continue; set name }]
set ports [llength [$block getBTerms]]
set line "[file tail $::env(HANDOFF_NETLIST)]: $instances instances, $ports ports"
if {[llength $::env(HANDOFF_SUPPLIES)]} {
  append line ", supply ports [join $supplies {, }]"
}
puts $line

set faults {}
if {$instances != $::env(HANDOFF_INSTANCES)} {
  lappend faults "$instances instances where $::env(HANDOFF_INSTANCES) are expected"
}
foreach supply $::env(HANDOFF_SUPPLIES) {
  if {$supply ni $supplies} {
    lappend faults "no supply port $supply"
  }
}
set report [open $::env(HANDOFF_RESULT) w]
puts $report $line
foreach fault $faults {
  puts $report "  $fault"
}
close $report
if {[llength $faults]} {
  error [join $faults {; }]
}
