# ============================================================================
# handoff_check_timing.tcl
# Worst slack of the written netlist, parasitics and constraints
# ============================================================================

set input  $::env(HANDOFF_NETLIST)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name   $::env(DESIGN_NAME)
source flow/handoff_read.tcl

# Same checks as sign-off's timing
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}

set setup [sta::format_time [sta::worst_slack_cmd max] 4]
set hold  [sta::format_time [sta::worst_slack_cmd min] 4]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# The level's own timing model of this corner must carry every signal port
# of the netlist.
read_liberty $::env(HANDOFF_LIBERTY)
set model [get_lib_cells ${name}_$corner/$name]
set model_pins [lsort [lmap pin [get_lib_pins -of_objects $model] { get_name $pin }]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set missing [lmap port $ports { if {$port in $model_pins} continue; set port }]

set result [open $::env(HANDOFF_RESULT) w]
puts $result "$name $mode $corner setup $setup hold $hold unannotated $unannotated model_missing [llength $missing]"
close $result
puts "$name $mode $corner: setup $setup ps, hold $hold ps, $unannotated unannotated, [llength $missing] ports not in the model"
if {[llength $missing]} {
  puts "not in the model: [lrange $missing 0 9]"
}
