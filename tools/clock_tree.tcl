# ============================================================================
# clock_tree.tcl
# Clock tree with bounded and useful skew
# ============================================================================

# Without -max_skew the tree builder spends skew on timing without bound.
clock_tree_synthesis -max_skew $::env(CLOCK_SKEW_LIMIT) -useful_skew $::env(CLOCK_USEFUL_SKEW)
