# ============================================================================
# clock_tree.tcl
# Clock tree with bounded and useful skew
# ============================================================================

# Without -max_skew the tree builder spends skew on timing without bound.
set options [list -max_skew $::env(CLOCK_SKEW_LIMIT) -useful_skew $::env(CLOCK_USEFUL_SKEW)]

# Slew aim at the registers and buffer cells, where a level sets them.
# Otherwise the builder takes them from the libraries.
if {[info exists ::env(CLOCK_SLEW_AIM)]} {
  lappend options -max_slew $::env(CLOCK_SLEW_AIM)
}
if {[info exists ::env(CLOCK_BUFFERS)]} {
  lappend options -buf_list $::env(CLOCK_BUFFERS)
}

clock_tree_synthesis {*}$options
