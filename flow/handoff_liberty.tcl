# ============================================================================
# handoff_liberty.tcl
# Timing model of the final layout at one corner
# ============================================================================

set input  $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)
set name   $::env(DESIGN_NAME)
source flow/handoff_read.tcl

# The model would count the driving cells of the inputs into every arc, so
# the functional constraints of this corner are read without them.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $::env(HANDOFF_DIR)/readback/liberty_$corner.sdc
set copy [open $sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy

read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(HANDOFF_DIR)/${name}_$corner.lib
