# ============================================================================
# top.mk
# Flow settings and stages of the top level
# ============================================================================

TOP_DIR                        := $(BUILD)/txs_top
TOP_THREADS                    := 4
TOP_STAGES                     := synth floorplan pdn scan place timing picture check

.PHONY: top clean-top $(addprefix top-,$(TOP_STAGES))

clean-top:
	rm -rf $(TOP_DIR)

ifneq ($(TOP_LEVEL),1)

# The top runs in a make of its own, with its thread count pinned so that it
# shares the machine with the tile.
top: top-timing top-picture top-check

$(addprefix top-,$(TOP_STAGES)):
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

else

include flow/settings/asap7.mk

export THREADS
export DESIGN_NAME             := txs_top
export RESULTS_DIR             := $(TOP_DIR)
export REPORTS_DIR             := $(TOP_DIR)/reports
export SIGNOFF_SDC_DIR         := /opt/signoff
export SDC_FILE                := constraints/txs_top_func.sdc
TOP_LOG_DIR                    := $(TOP_DIR)/logs
TOP_STAMP_DIR                  := $(TOP_DIR)/stamps

export RTL_FILES               := $(shell $(PYTHON) scripts/design_files.py designs/txs_top.json)
ifneq ($(.SHELLSTATUS),0)
$(error the RTL file list of the top could not be read)
endif

# ============================================================================
# Macros
# ============================================================================
TILE_VIEW_DIR                  ?= $(BUILD)/txs_tile/views
export TILE_MASTER             := txs_tile
export SRAM_MASTER             := fakeram_256x128
export CLAMP_CELL              := AND2x2_ASAP7_75t_R
TILE_LEF                       := $(TILE_VIEW_DIR)/$(TILE_MASTER).lef
TILE_SLOW_LIB                  := $(TILE_VIEW_DIR)/$(TILE_MASTER)_SS.lib
SRAM_LEF                       := $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_LIB                       := $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# ============================================================================
# Cells
# ============================================================================
# Macro views come last, because the first Liberty sets the time unit.
LAYOUT_VT                      := R L SL
export LAYOUT_LIB_FILES        := $(call corner_libs,SS,$(LAYOUT_VT)) $(TILE_SLOW_LIB) $(SRAM_LIB)
export LAYOUT_LEF_FILES        := $(foreach vt,$(LAYOUT_VT),$(call cell_lef,$(vt))) $(TILE_LEF) $(SRAM_LEF)
export LIB_FILES               := $(LAYOUT_LIB_FILES)
export DONT_USE_CELLS          := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*
export REPAIR_ONLY_CELLS       := *_ASAP7_75t_SL

# ============================================================================
# Synthesis
# ============================================================================
# The tile and the SRAM are library cells here, so their RTL is not built.
# Instantiated clock gates and clamps stay as written.
export SYNTH_LIB_FILES         := $(call corner_libs,SS,R L) $(TILE_SLOW_LIB) $(SRAM_LIB)
export SYNTH_DONT_USE_CELLS    := $(DONT_USE_CELLS) SDF*
export SYNTH_LEF_FILES         := $(call cell_lef,R) $(call cell_lef,L) $(TILE_LEF) $(SRAM_LEF)
export SYNTH_KEEP_CELLS        := ref_name =~ ICG* || ref_name =~ $(CLAMP_CELL)

# ============================================================================
# Floorplan
# ============================================================================
# Heights and widths in um. The middle channel carries 192 symbol bits and
# two tap buses of 36 bits, about 270 nets, on M4 and M6, which offer 437
# tracks in 12 um. The north strip carries the 384 samples of tiles 4 to 7
# with their clamps, on 583 tracks in 16 um. The south strip carries as many
# samples beside the management logic and pins, and gets half as much again.
# Column channels take the vertical wires between the strips and no cells,
# so the macro halo spans half of one.
export MIDDLE_CHANNEL          := 12.0
export COLUMN_CHANNEL          := 8.0
export SOUTH_STRIP             := 24.0
export NORTH_STRIP             := 16.0
export CHANNEL_LIMIT           := 12.0
export CORE_MARGIN             := 1.08
export MACRO_HALO_X            := 4.0
export MACRO_HALO_Y            := 1.08
export IO_PLACER_H             := M4
export IO_PLACER_V             := M5
export TAP_DISTANCE            := 25
export MIN_ROUTING_LAYER       := M2
export MAX_ROUTING_LAYER       := M7
export MIN_CLK_ROUTING_LAYER   := M4

# ============================================================================
# Power grid
# ============================================================================
export SWITCHED_TILES          := 4 5 6 7
export BUMP_PITCH              := 50.0
export BUMP_PAD                := 16.0

# ============================================================================
# Placement and scan
# ============================================================================
# Chains 8 to 10 run on clk and chain 11 on mgmt_clk. Synchronizer flops,
# all under instances named u_sync*, stay off the chains.
export PLACE_DENSITY           := 0.60
export SCAN_CHAINS             := 8:clk 9:clk 10:clk 11:mgmt_clk
export SCAN_EXCLUDE            := *u_sync*

# ============================================================================
# Stages
# ============================================================================
TOP_SDC_INPUTS                 := $(SDC_FILE) $(SIGNOFF_SDC_DIR)/sdc.tcl
TOP_READ_INPUTS                := flow/read_design.tcl $(TOP_SDC_INPUTS) $(TILE_LEF) $(TILE_SLOW_LIB)
TOP_READ_SETTINGS              := PNR PNR_VERSION DESIGN_NAME TECH_LEF LAYOUT_LEF_FILES LIB_FILES SET_RC_TCL \
                                  DONT_USE_CELLS REPAIR_ONLY_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                                  MIN_CLK_ROUTING_LAYER TILE_MASTER SRAM_MASTER CLAMP_CELL

top_stamp = $(PYTHON) scripts/stamp.py $@ $(foreach name,$(2),--var $(name)='$($(name))') $(1)
top_run   = echo "$(DESIGN_NAME): $(2)" && mkdir -p $(TOP_LOG_DIR) $(REPORTS_DIR) \
            && ( $(1) ) > $(TOP_LOG_DIR)/$(2).log 2>&1 \
            || { tail -n 40 $(TOP_LOG_DIR)/$(2).log; echo "$(2) failed, see $(TOP_LOG_DIR)/$(2).log"; exit 1; }

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-scan: $(TOP_DIR)/scan.odb
top-place: $(TOP_DIR)/place.odb
top-timing: $(REPORTS_DIR)/place_summary.txt
top-picture: $(REPORTS_DIR)/place.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP_DIR)/synth.v: $(TOP_STAMP_DIR)/synth.sha
	@$(call top_run,$(SYNTH) $(SYNTH_SCRIPT),synth)
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(REPORTS_DIR)/synth_results.txt

$(TOP_STAMP_DIR)/synth.sha: FORCE
	@$(call top_stamp,$(RTL_FILES) $(TOP_SDC_INPUTS) $(SYNTH_SCRIPT) $(TILE_SLOW_LIB) $(TILE_LEF), \
	  SYNTH SYNTH_VERSION THREADS DESIGN_NAME SYNTH_LIB_FILES SYNTH_LEF_FILES SYNTH_DONT_USE_CELLS \
	  SYNTH_KEEP_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------
$(TOP_DIR)/floorplan.odb: $(TOP_STAMP_DIR)/floorplan.sha
	@$(call top_run,$(PNR) flow/top_floorplan.tcl,floorplan)
	@cat $(REPORTS_DIR)/floorplan.txt

$(TOP_STAMP_DIR)/floorplan.sha: $(TOP_DIR)/synth.v FORCE
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_floorplan.tcl $(MAKE_TRACKS), \
	  $(TOP_READ_SETTINGS) PLACE_SITE MIDDLE_CHANNEL COLUMN_CHANNEL SOUTH_STRIP NORTH_STRIP \
	  CHANNEL_LIMIT CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y IO_PLACER_H IO_PLACER_V TAP_CELL_NAME \
	  TAP_DISTANCE PLACE_DENSITY SWITCHED_TILES)

$(TOP_DIR)/pdn.odb: $(TOP_STAMP_DIR)/pdn.sha
	@$(call top_run,$(PNR) flow/top_pdn.tcl,pdn)
	@cat $(REPORTS_DIR)/pdn.txt

$(TOP_STAMP_DIR)/pdn.sha: $(TOP_DIR)/floorplan.odb FORCE
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_pdn.tcl, \
	  $(TOP_READ_SETTINGS) SWITCHED_TILES MACRO_HALO_X MACRO_HALO_Y BUMP_PITCH BUMP_PAD)

$(TOP_DIR)/scan.odb: $(TOP_STAMP_DIR)/scan.sha
	@$(call top_run,$(PNR) flow/top_scan_swap.tcl,scan)
	@cat $(REPORTS_DIR)/scan_swap.txt

$(TOP_STAMP_DIR)/scan.sha: $(TOP_DIR)/pdn.odb FORCE
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_scan_swap.tcl,$(TOP_READ_SETTINGS) SCAN_EXCLUDE)

# ----------------------------------------------------------------------------
# Placement with scan stitching
# ----------------------------------------------------------------------------
$(TOP_DIR)/place.odb: $(TOP_STAMP_DIR)/place.sha
	@$(call top_run,$(PNR) flow/top_place.tcl,place)
	@cat $(REPORTS_DIR)/scan_chains.txt $(REPORTS_DIR)/place_repair.txt

$(TOP_STAMP_DIR)/place.sha: $(TOP_DIR)/scan.odb FORCE
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_place.tcl flow/top_scan_stitch.tcl, \
	  $(TOP_READ_SETTINGS) PLACE_DENSITY SCAN_CHAINS PORT_BUFFER_CELL)

# ----------------------------------------------------------------------------
# Timing at the slow corner, and picture
# ----------------------------------------------------------------------------
$(REPORTS_DIR)/place_summary.txt: $(TOP_STAMP_DIR)/timing.sha
	@$(call top_run,$(PNR) flow/top_timing.tcl,timing)
	@$(PYTHON) scripts/path_summary.py $(REPORTS_DIR)/place_setup.json > $(REPORTS_DIR)/place_paths.txt
	@cat $@

$(TOP_STAMP_DIR)/timing.sha: $(TOP_DIR)/place.odb FORCE
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_timing.tcl scripts/path_summary.py, \
	  $(TOP_READ_SETTINGS))

$(REPORTS_DIR)/place.png: $(TOP_STAMP_DIR)/picture.sha
	@$(call top_run,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top_picture.tcl,picture)

$(TOP_STAMP_DIR)/picture.sha: $(TOP_DIR)/place.odb FORCE
	@$(call top_stamp,$(TOP_DIR)/place.def flow/top_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The check reads both placed levels, so the tile is placed first. It is
# first seen to fail on a copy of the top with tile 5 moved into the west
# margin.
TILE_PLACED_DEF                ?= $(BUILD)/txs_tile/place.def
TOP_CHECK_ARGS                  = --tile $(TILE_PLACED_DEF) --top-settings flow/top.mk \
                                  --tile-settings flow/settings/txs_tile.mk --lef $(TECH_LEF) $(LAYOUT_LEF_FILES)

top-check: $(TOP_DIR)/place.odb
	@mkdir -p $(TOP_DIR)/check
	@sed -E 's/^( *- u_tile5 $(TILE_MASTER) \+ [A-Z]+ \( )[0-9]+/\110000/' $(TOP_DIR)/place.def \
	  > $(TOP_DIR)/check/tile_moved.def
	@! $(PYTHON) scripts/check_floorplan.py --top $(TOP_DIR)/check/tile_moved.def $(TOP_CHECK_ARGS) \
	  > $(TOP_DIR)/check/tile_moved.log
	@grep "^FAIL.*u_tile5" $(TOP_DIR)/check/tile_moved.log | sed 's/^FAIL/moved tile, as it must:/'
	@$(PYTHON) scripts/check_floorplan.py --top $(TOP_DIR)/place.def $(TOP_CHECK_ARGS)

endif
