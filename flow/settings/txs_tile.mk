# ============================================================================
# txs_tile.mk
# Flow settings of the tile, by stage
# ============================================================================

export DESIGN_NAME             := txs_tile
export SDC_FILE                ?= constraints/txs_tile_func.sdc
export FLOORPLAN_TCL           := flow/tile_floorplan.tcl
export PDN_TCL                 := flow/tile_pdn.tcl

DESIGN_RECORD                  ?= designs/txs_tile.json
export RTL_FILES               := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_RECORD))
ifneq ($(.SHELLSTATUS),0)
$(error the RTL file list of the tile could not be read)
endif

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin. SLVT is loaded for layout but left to timing
# repair alone.
LAYOUT_VT                      := R L SL
export LAYOUT_LIB_FILES        := $(call corner_libs,SS,$(LAYOUT_VT))
export LAYOUT_LEF_FILES        := $(foreach vt,$(LAYOUT_VT),$(call cell_lef,$(vt)))
export DONT_USE_CELLS          := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*
export REPAIR_ONLY_CELLS       := *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops come from the swap after the floorplan. The tile is synthesized
# at the constraints' derate: at 666.6 ps the 1.10 of release 3.0 sized the
# netlist up to 73.1% placed utilization, and the Vt repair of placement
# makes up the difference without area (run 25).
export SYNTH_LIB_FILES         := $(call corner_libs,SS,R L)
export SYNTH_DONT_USE_CELLS    := $(DONT_USE_CELLS) SDF*
export SYNTH_LEF_FILES         := $(call cell_lef,R) $(call cell_lef,L)
export SYNTH_KEEP_CELLS        := ref_name =~ ICG*
export SYNTH_LATE_DERATE       := 1.05
export SYNTH_OPTIONS           :=

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 3.0 sizes the outline for 72% placed utilization from release
# 2.0's placed cell area (design specification section 8): 220 rows of
# 0.270 um by 1,128 sites of 0.054 um, a die of 61.992 x 60.480 um with the
# margin. The row count is a multiple of four, so that the top's mirrored
# north row puts its M4 pins on the 0.048 um tracks and keeps the 11.88 um
# middle channel (design review DR-54). The margin is rounded to whole sites
# and to an even row count.
export CORE_ROWS               := 220
export CORE_SITES              := 1128
export CORE_MARGIN             := 0.54
export IO_PLACER_H             := M4
export IO_PLACER_V             := M5
export TAP_DISTANCE            := 25
export MIN_ROUTING_LAYER       := M2
export MAX_ROUTING_LAYER       := M6
export MIN_CLK_ROUTING_LAYER   := M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_PIN_LAYER           := M6

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
export PLACE_DENSITY           := 0.78
export SCAN_COLUMN_WIDTH       := 2.16

# Spare clusters stand on the fewest columns and rows over the core that put
# every core point within SPARE_REACH um of a cluster, 4 um inside the reach
# of 20 um that the plan allows.
export SPARE_REACH             := 16
export SPARE_SEEDS             :=

# ----------------------------------------------------------------------------
# Vt repair
# ----------------------------------------------------------------------------
# Setup slack in ps below which the cells of a path move to a faster Vt. The
# placement's margin covers what the clock tree costs the paths. SLVT stops
# at a share of the cells well under the 25% that each level may hold.
export VT_MARGIN_PLACE         := 15
export VT_MARGIN_CTS           := 5
export VT_MARGIN_ECO           := 3
export VT_SLVT_SHARE           := 0.20

# ----------------------------------------------------------------------------
# Corners of repair after placement
# ----------------------------------------------------------------------------
export SLOW_LIB_FILES          := $(call corner_libs,SS,$(LAYOUT_VT))
export FAST_LIB_FILES          := $(call corner_libs,FF,$(LAYOUT_VT))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Times in ps. The skew limit holds every register within 30 ps of the mean
# arrival, inside the window of 5% of the period that the port registers must
# keep. The clock gates of the tap registers are clocked about 140 ps before
# the registers, and their enables from tap_write lose that much. Useful skew
# closes those paths, where repair alone stopped 0.5 ps short.
export CLOCK_SKEW_LIMIT        := 30
export CLOCK_USEFUL_SKEW       := 30
export HOLD_MARGIN             := 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's tracks held back from global routing. The platform's
# 0.25 left two gcell edges over capacity beside the tap pins.
export ROUTE_LAYER_ADJUSTMENT  := 0.2

# Setup slack at SS, in ps, that power recovery keeps on every path it slows.
# At 666.6 ps the routes of the repaired netlist took up to 20 ps of it.
export POWER_RECOVERY_MARGIN   := 20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export FILL_CELLS              := $(call fill_cells,$(LAYOUT_VT))
export LAYOUT_GDS_FILES        := $(foreach vt,$(LAYOUT_VT),$(call cell_gds,$(vt)))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
export VIEW_CORNERS            := SS TT FF
