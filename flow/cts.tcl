# ============================================================================
# cts.tcl
# Clock tree and repair at the slow and fast corners
# ============================================================================

set input $::env(RESULTS_DIR)/place.odb
source flow/read_corners.tcl
source flow/stage_figures.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(CLOCK_TREE_TCL)

# Clock gates of the tap beats hung straight on the root buffer get a leaf
# buffer of their own, as the tree gave them at release 1.1, since their
# enables come from tap_write and its port budget
foreach pin [get_pins -quiet u_tap_regs.g_tap_beat*.u_shadow.u_clock_gate.u_icg/CLK] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set source [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]] -filter "direction == output"]
  if {[llength $source] == 0} {
    puts "leaf buffer for [get_full_name $pin]"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_full_name $pin] -buffer_name tap_gate_leaf -net_name tap_gate_leaf
  }
}

# Every register clock pin, those behind the tap clock gates included, is
# driven by a buffer or inverter of the tree.
proc off_tree_pins {} {
  set off_tree {}
  foreach pin [all_registers -clock_pins] {
    set driver_found 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set lib_cell [[$driver instance] liberty_cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set driver_found 1
      }
    }
    if {!$driver_found} {
      lappend off_tree $pin
    }
  }
  return $off_tree
}

# The builder can leave a gate of a few registers with no tree of its own.
# Each such net gets one leaf buffer.
set gated_nets [lsort -unique [lmap pin [off_tree_pins] { get_full_name [get_nets -of_objects $pin] }]]
set index 0
foreach net $gated_nets {
  puts "leaf buffer for [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]] pins of $net"
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -buffer_name gated_leaf_$index -net_name gated_leaf_$index
  incr index
}
set off_tree [lmap pin [off_tree_pins] { get_full_name $pin }]
if {[llength $off_tree]} {
  error "[llength $off_tree] register clock pins off the tree, such as [lrange $off_tree 0 4]"
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
source flow/vt_repair.tcl
repair_by_vt $::env(VT_MARGIN_CTS) 1
repair_timing -setup

unset_dont_use $::env(REPAIR_ONLY_CELLS)
source $::env(SLVT_REPAIR_TCL)
set_dont_use $::env(REPAIR_ONLY_CELLS)

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_figures cts "clock tree"

write_db $::env(RESULTS_DIR)/cts.odb
