# ============================================================================
# txs_top_func_sw_off.sdc
# Functional mode with VDD_SW off, read after txs_top_func.sdc
# ============================================================================

# ============================================================================
# Clamps of tiles 4 to 7
# ============================================================================

# Tiles 4 to 7 are off, so every clamp at their outputs holds its pass input
# low and nothing through the clamps is timed. The pass input is pin B of
# each AND2 cell in the clamp wrappers.
set_case_analysis 0 [get_pins -hierarchical *u_clamp.g_bit*u_and/B]
