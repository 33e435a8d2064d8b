# ============================================================================
# write_views.tcl
# Abstract LEF or one corner's Liberty of the level
# ============================================================================

set input    $::env(RESULTS_DIR)/final.odb
set design   $::env(DESIGN_NAME)
set view     $::env(VIEW)
set view_dir $::env(RESULTS_DIR)/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  source flow/read_design.tcl
  set block [ord::get_db_block]

  # Every routing layer up to the top one is taken over the whole die, as the
  # routed tile will use them; only the pins stay open to the next level.
  set die  [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# The model would count the driving cells of the inputs into every arc, so
# the constraints are read without them.
set source [open $::env(SDC_FILE)]
set commands [split [string map {"\\\n" " "} [read $source]] "\n"]
close $source
set sdc  $view_dir/${design}_$view.sdc
set copy [open $sdc w]
set dropped 0
foreach command $commands {
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    incr dropped
    continue
  }
  puts $copy $command
}
close $copy
puts "Constraints for the views: $dropped set_driving_cell commands left out"

set ::clock_tree_built 1
source flow/read_design.tcl
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
