# ============================================================================
# handoff_spef.tcl
# Parasitics of the final layout from the kit's extraction rules
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Cut resistances in ohms, from the platform's per-via values in kohms. The
# platform's script needs a timer with units, so its via lines are read here.
set tech [ord::get_db_tech]
set stream [open $::env(SET_RC_TCL)]
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $stream]] {
  [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
close $stream
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "%-4s %8.3f ohm" [$layer getName] [$layer getResistance]]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_OUTPUT)
