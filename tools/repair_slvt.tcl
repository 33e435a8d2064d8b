# ============================================================================
# repair_slvt.tcl
# Setup repair of the paths that still fail, with SLVT
# ============================================================================

# Without -few_cells the repair sizes every cell for slack and area, which
# moved a fifth of the tile to SLVT.
repair_timing -setup -few_cells
