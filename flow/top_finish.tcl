# ============================================================================
# top_finish.tcl
# Final database, DEF and netlist of the routed top
# ============================================================================

set ::clock_tree_built 1
set input $::env(RESULTS_DIR)/route.odb
source flow/top_corners.tcl

set block [ord::get_db_block]

# Every cell's supply pins on their nets, fillers included
global_connect
check_placement -verbose

set dangling {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend dangling "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $dangling]} {
  error "[llength $dangling] supply pins on no net, first [lindex $dangling 0]"
}

write_db      $::env(RESULTS_DIR)/final.odb
write_def     $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
