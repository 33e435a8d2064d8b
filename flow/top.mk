# ============================================================================
# top.mk
# Flow settings and stages of the top level
# ============================================================================

TOP_DIR                        := $(BUILD)/txs_top
TOP_THREADS                    := 4
TOP_STAGES                     := synth floorplan pdn scan place timing picture check cts global-route \
                                  detail-route finish gds final-picture spare-picture sources

.PHONY: top clean-top $(addprefix top-,$(TOP_STAGES))

clean-top:
	rm -rf $(TOP_DIR)

ifneq ($(TOP_LEVEL),1)

# The top runs in a make of its own, with its thread count pinned so that it
# shares the machine with the tile.
top:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) \
	  top-timing top-picture top-check top-gds top-final-picture top-sources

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
TILE_GDS                       := $(TILE_VIEW_DIR)/$(TILE_MASTER).gds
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
export TOP_CORNERS             := SS TT FF
export LIB_FILES_SS            := $(LAYOUT_LIB_FILES)
export LIB_FILES_TT            := $(call corner_libs,TT,$(LAYOUT_VT)) $(TILE_VIEW_DIR)/$(TILE_MASTER)_TT.lib $(SRAM_LIB)
export LIB_FILES_FF            := $(call corner_libs,FF,$(LAYOUT_VT)) $(TILE_VIEW_DIR)/$(TILE_MASTER)_FF.lib $(SRAM_LIB)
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
export SYNTH_KEEP_CELLS        := ref_name =~ ICG* || ref_name =~ $(CLAMP_CELL) || ref_name =~ TIE*
export SYNTH_LATE_DERATE       := 1.10
export SYNTH_OPTIONS           :=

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

# Must-fail of the floorplan: a north strip 0.16 um narrower takes the die
# one grid step below its floor (172.80 um), where the SRAMs' halos overlap.
TOP_FLOOR_NORTH_STRIP          := 15.84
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
export SWITCHED_CLOCK_GATE     := u_upper_clock_gate.*
export BUMP_PITCH              := 50.0
export BUMP_PAD                := 16.0
export BUMP_FEED_STEP          := 4.0

# ============================================================================
# Placement and scan
# ============================================================================
# Chains 8 to 10 run on clk and chain 11 on mgmt_clk. Synchronizer flops,
# all under instances named u_sync*, stay off the chains. Each chain ends on
# a flop with a synchronous reset, named $_SDFF_ or $_SDFFE_ by synthesis.
# $_SDFFCE_ flops are left out, because their reset acts only when enabled.
export PLACE_DENSITY           := 0.60
export SCAN_CHAINS             := 8:clk 9:clk 10:clk 11:mgmt_clk
export SCAN_EXCLUDE            := *u_sync*
export SCAN_END_FLOPS          := *$$_SDFF[_E]*

# Spare clusters: one at the register centre of each seed module, then more
# until every register lies within SPARE_REACH um of a cluster, 8 um inside
# the reach of 40 um that the plan allows. Each cluster's flops take the
# clocks of the registers within that reach.
export SPARE_REACH             := 32
export SPARE_SEEDS             := u_decoder u_status u_tap_engine u_power_seq

# ============================================================================
# Vt repair
# ============================================================================
# Setup slack in ps below which the cells of a path move to a faster Vt, at
# placement and after the tree, and the share of the cells that SLVT stops at
export VT_MARGIN_PLACE         := 15
export VT_MARGIN_CTS           := 5
export VT_MARGIN_OUTPUTS       := 50
export VT_SLVT_SHARE           := 0.20

# ============================================================================
# Clock tree
# ============================================================================
# Times in ps. Port registers must lie within 33 ps (5% of the period) of
# the mean arrival, so the skew of each tree is held below that and none is
# spent on timing.
# Clock pins may see 60 ps of slew at the typical corner, which is about
# 80 ps at the slow one.
export CLOCK_SKEW_LIMIT        := 25
export CLOCK_USEFUL_SKEW       := 0
export CLOCK_SLEW_LIMIT        := 75
export HOLD_MARGIN             := 5

# Buffer before each SRAM's clock pin, the cell that releases 1.2 and 1.3
# gave it (41.5 ps of slew at TT)
export SRAM_CLOCK_BUFFER       := BUFx5_ASAP7_75t_R

# The symbol ports get 15 ps more hold margin, at the tree's repair and again
# on the global route's wires. Flat timing counts their budgets from the
# mean arrival of the whole module, which the tiles' registers pull about
# 10 ps earlier than the top's own, and the routed top reads their hold
# about 5 ps below the placed estimate.
export SYMBOL_HOLD_MARGIN      := 15

# ============================================================================
# Routing and fill
# ============================================================================
# The global route keeps 8% of each layer back, where the platform keeps
# 25%, because at 25% the south-east corner, where the samples of tiles 0
# to 3 turn to their pins, overflowed by 5 tracks, and at 10% the repair of
# 666.6 ps left one M4 edge there one track over. Fillers and decaps are
# placed before detailed routing, in each threshold voltage, since a gap
# takes the implant of its neighbours.
export ROUTE_ADJUSTMENT        := 0.08
export RCX_RULES               := $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS              := $(foreach vt,$(LAYOUT_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 \
                                    DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Setup slack at SS, in ps, that power recovery keeps on every path it slows
export POWER_RECOVERY_MARGIN   := 12

# Slew in ps that the loads of the scan enable tree keep at SS at global
# route: 90% of the tile's scan_en limit (289 ps), for the extracted wires
export SCAN_ENABLE_SLEW        := 260

# ============================================================================
# GDS
# ============================================================================
# The platform has no layout of the SRAM, so its cell stays empty, as in any
# flow on this platform.
KLAYOUT_TECH                   := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_GDS_FILES                  := $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                                  $(TILE_GDS)
GDS_ALLOW_EMPTY                := $(SRAM_MASTER)

# ============================================================================
# Stages
# ============================================================================
TOP_SDC_INPUTS                 := $(SDC_FILE) $(SIGNOFF_SDC_DIR)/sdc.tcl
TOP_READ_INPUTS                := flow/read_design.tcl $(TOP_SDC_INPUTS) $(TILE_LEF) $(TILE_SLOW_LIB)
TOP_CORNER_INPUTS              := flow/top_corners.tcl flow/top_clamp_check.tcl flow/top_summary.tcl \
                                  $(TOP_SDC_INPUTS) $(TILE_LEF) $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/$(TILE_MASTER)_$(corner).lib)
TOP_READ_SETTINGS              := PNR PNR_VERSION DESIGN_NAME TECH_LEF LAYOUT_LEF_FILES LIB_FILES SET_RC_TCL \
                                  DONT_USE_CELLS REPAIR_ONLY_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                                  MIN_CLK_ROUTING_LAYER TILE_MASTER SRAM_MASTER CLAMP_CELL
TOP_CORNER_SETTINGS            := $(TOP_READ_SETTINGS) TOP_CORNERS LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF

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
top-cts: $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-detail-route: $(TOP_DIR)/route.odb
top-finish: $(TOP_DIR)/final.def
top-gds: $(TOP_DIR)/final.gds
top-final-picture: $(REPORTS_DIR)/final.png
top-spare-picture: $(REPORTS_DIR)/spares.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP_DIR)/synth.v: $(TOP_STAMP_DIR)/synth.sha
	@$(call top_run,$(SYNTH) $(SYNTH_SCRIPT),synth)
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(REPORTS_DIR)/synth_results.txt

$(TOP_STAMP_DIR)/synth.sha: FORCE
	@$(call top_stamp,$(RTL_FILES) $(TOP_SDC_INPUTS) $(SYNTH_SCRIPT) $(TILE_SLOW_LIB) $(TILE_LEF), \
	  SYNTH SYNTH_VERSION THREADS DESIGN_NAME SYNTH_LIB_FILES SYNTH_LEF_FILES SYNTH_DONT_USE_CELLS \
	  SYNTH_KEEP_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SYNTH_LATE_DERATE SYNTH_OPTIONS)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------
$(TOP_DIR)/floorplan.odb: $(TOP_STAMP_DIR)/floorplan.sha
	@$(call top_run,$(PNR) flow/top_floorplan.tcl,floorplan)
	@cat $(REPORTS_DIR)/floorplan.txt
	@rm -rf $(TOP_DIR)/check/floor && mkdir -p $(TOP_DIR)/check/floor
	@ln -s ../../synth.v $(TOP_DIR)/check/floor/synth.v
	@! RESULTS_DIR=$(TOP_DIR)/check/floor REPORTS_DIR=$(TOP_DIR)/check/floor NORTH_STRIP=$(TOP_FLOOR_NORTH_STRIP) \
	  $(PNR) flow/top_floorplan.tcl > $(TOP_DIR)/check/floor/floorplan.log 2>&1
	@grep -o "SRAMs .* less than two halos.*" $(TOP_DIR)/check/floor/floorplan.log \
	  | sed 's/^/north strip of $(TOP_FLOOR_NORTH_STRIP) um, as it must fail: /' | grep .

$(TOP_STAMP_DIR)/floorplan.sha: $(TOP_DIR)/synth.v FORCE
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_floorplan.tcl $(MAKE_TRACKS), \
	  $(TOP_READ_SETTINGS) PLACE_SITE MIDDLE_CHANNEL COLUMN_CHANNEL SOUTH_STRIP NORTH_STRIP \
	  CHANNEL_LIMIT CORE_MARGIN MACRO_HALO_X MACRO_HALO_Y IO_PLACER_H IO_PLACER_V TAP_CELL_NAME \
	  TAP_DISTANCE PLACE_DENSITY SWITCHED_TILES TOP_FLOOR_NORTH_STRIP)

$(TOP_DIR)/pdn.odb: $(TOP_STAMP_DIR)/pdn.sha
	@$(call top_run,$(PNR) flow/top_pdn.tcl,pdn)
	@cat $(REPORTS_DIR)/pdn.txt

$(TOP_STAMP_DIR)/pdn.sha: $(TOP_DIR)/floorplan.odb FORCE
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_pdn.tcl, \
	  $(TOP_READ_SETTINGS) SWITCHED_TILES MACRO_HALO_X MACRO_HALO_Y BUMP_PITCH BUMP_PAD BUMP_FEED_STEP)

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
	@$(call top_stamp,$< $(TOP_READ_INPUTS) flow/top_place.tcl flow/top_scan_stitch.tcl flow/spares.tcl flow/spares_reach.tcl \
	  flow/top_revision_ties.tcl flow/vt_repair.tcl scripts/spare_reach.tcl,$(TOP_READ_SETTINGS) PLACE_DENSITY \
	  SCAN_CHAINS SCAN_END_FLOPS PORT_BUFFER_CELL SPARE_REACH SPARE_SEEDS SPARE_REACH_LIMIT VT_MARGIN_PLACE VT_SLVT_SHARE)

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

# The pictures run the GUI offscreen, because save_image draws highlights and
# labels only there.
$(REPORTS_DIR)/place.png: $(TOP_STAMP_DIR)/picture.sha
	@$(call top_run,PICTURE=place PICTURE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/top_picture.tcl,picture)

$(TOP_STAMP_DIR)/picture.sha: $(TOP_DIR)/place.odb FORCE
	@$(call top_stamp,$(TOP_DIR)/place.def flow/top_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

# ----------------------------------------------------------------------------
# Clock tree with setup and hold repair
# ----------------------------------------------------------------------------
$(TOP_DIR)/cts.odb: $(TOP_STAMP_DIR)/cts.sha
	@$(call top_run,$(PNR) flow/top_cts.tcl,cts)
	@cat $(REPORTS_DIR)/cts_repair.txt $(REPORTS_DIR)/cts_summary.txt

$(TOP_STAMP_DIR)/cts.sha: $(TOP_DIR)/place.odb FORCE
	@$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/top_cts.tcl flow/symbol_hold.tcl flow/vt_repair.tcl $(CLOCK_TREE_TCL) \
	  $(SLVT_REPAIR_TCL),$(TOP_CORNER_SETTINGS) CLOCK_SKEW_LIMIT CLOCK_USEFUL_SKEW CLOCK_SLEW_LIMIT HOLD_MARGIN \
	  SYMBOL_HOLD_MARGIN SWITCHED_CLOCK_GATE SRAM_CLOCK_BUFFER VT_MARGIN_CTS VT_SLVT_SHARE)

# ----------------------------------------------------------------------------
# Global route with repair and fill, then detailed route
# ----------------------------------------------------------------------------
$(TOP_DIR)/global_route.odb: $(TOP_STAMP_DIR)/global_route.sha
	@$(call top_run,$(PNR) flow/top_global_route.tcl,global_route)
	@cat $(REPORTS_DIR)/global_route_repair.txt $(REPORTS_DIR)/global_route_summary.txt

$(TOP_STAMP_DIR)/global_route.sha: $(TOP_DIR)/cts.odb FORCE
	@$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/top_global_route.tcl flow/symbol_hold.tcl \
	  flow/power_recovery.tcl flow/vt_repair.tcl $(SLVT_REPAIR_TCL), \
	  $(TOP_CORNER_SETTINGS) ROUTE_ADJUSTMENT HOLD_MARGIN POWER_RECOVERY_MARGIN SCAN_ENABLE_SLEW FILL_CELLS \
	  VT_MARGIN_OUTPUTS VT_SLVT_SHARE)

$(TOP_DIR)/route.odb: $(TOP_STAMP_DIR)/route.sha
	@$(call top_run,$(PNR) flow/top_detail_route.tcl,detail_route)
	@cat $(REPORTS_DIR)/route_summary.txt

$(TOP_STAMP_DIR)/route.sha: $(TOP_DIR)/global_route.odb FORCE
	@$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/top_detail_route.tcl $(RCX_RULES),$(TOP_CORNER_SETTINGS))

# ----------------------------------------------------------------------------
# Final database, GDS and picture
# ----------------------------------------------------------------------------
$(TOP_DIR)/final.def: $(TOP_STAMP_DIR)/finish.sha
	@$(call top_run,$(PNR) flow/top_finish.tcl,finish)

$(TOP_STAMP_DIR)/finish.sha: $(TOP_DIR)/route.odb FORCE
	@$(call top_stamp,$< $(TOP_CORNER_INPUTS) flow/top_finish.tcl,$(TOP_CORNER_SETTINGS))

# KLayout finds the LEF files from the folder of the DEF, so the technology
# file is written with paths relative to it.
top_stream = mkdir -p $(dir $(2))objects \
             && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
             --output $(dir $(2))objects/klayout.lyt --lef-files $(TECH_LEF) $(LAYOUT_LEF_FILES) \
             --reference-dir $(dir $(1)) \
             && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
             -rd in_def=$(1) -rd in_files='$(TOP_GDS_FILES)' -rd seal_file= \
             -rd out_file=$(2) -rd tech_file=$(dir $(2))objects/klayout.lyt -rd layer_map= \
             -r $(FLOW_HOME)/util/def2stream.py \
             && klayout -zz -rd gds=$(2) -r flow/gds_without_dates.py
stream_notes = grep -h "^\[INFO\] All LEF\|^\[WARNING\] LEF Cell\|^\[INFO\] No orphan" $(1)

$(TOP_DIR)/final.gds: $(TOP_STAMP_DIR)/gds.sha
	@$(call top_run,$(call top_stream,$(TOP_DIR)/final.def,$@),gds)
	@$(call stream_notes,$(TOP_LOG_DIR)/gds.log)

$(TOP_STAMP_DIR)/gds.sha: $(TOP_DIR)/final.def FORCE
	@$(call top_stamp,$< $(TOP_GDS_FILES) $(KLAYOUT_TECH) flow/gds_without_dates.py,TECH_LEF LAYOUT_LEF_FILES GDS_ALLOW_EMPTY)

$(REPORTS_DIR)/final.png: $(TOP_STAMP_DIR)/final_picture.sha
	@$(call top_run,PICTURE=final PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/top_picture.tcl,final_picture)

$(TOP_STAMP_DIR)/final_picture.sha: $(TOP_DIR)/final.def FORCE
	@$(call top_stamp,$< flow/top_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

$(REPORTS_DIR)/spares.png: $(TOP_STAMP_DIR)/spare_picture.sha
	@$(call top_run,PICTURE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/spare_picture.tcl,spare_picture)

$(TOP_STAMP_DIR)/spare_picture.sha: $(TOP_DIR)/final.def FORCE
	@$(call top_stamp,$< flow/spare_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

# ----------------------------------------------------------------------------
# Supply sources of sign-off
# ----------------------------------------------------------------------------
# The feed points under the bumps are written into the sign-off settings that
# the top and its fixes share, by hand, from the bump file of the power grid
# stage, and must stay equal to it. The check is first seen to fail on a copy
# with one point moved.
TOP_SIGNOFF_CONFIG             := signoff/txs_top_common.toml
power_sources                   = sed -n '/^sources\./,/^\]/p' $(1)

top-sources: $(TOP_DIR)/pdn.odb
	@mkdir -p $(TOP_DIR)/check
	@$(call power_sources,$(TOP_DIR)/bumps.toml) > $(TOP_DIR)/check/sources_flow.txt
	@sed '2s/, [0-9.]*\]/, 0.000]/' $(TOP_DIR)/check/sources_flow.txt > $(TOP_DIR)/check/sources_moved.txt
	@! cmp -s $(TOP_DIR)/check/sources_moved.txt $(TOP_DIR)/check/sources_flow.txt \
	  && echo "moved feed point, as it must: differs from the bump file"
	@$(call power_sources,$(TOP_SIGNOFF_CONFIG)) > $(TOP_DIR)/check/sources_signoff.txt
	@test -s $(TOP_DIR)/check/sources_flow.txt || { echo "no feed points in $(TOP_DIR)/bumps.toml"; exit 1; }
	@diff $(TOP_DIR)/check/sources_flow.txt $(TOP_DIR)/check/sources_signoff.txt > $(TOP_DIR)/check/sources.diff \
	  || { head -n 20 $(TOP_DIR)/check/sources.diff; \
	       echo "the power sources in $(TOP_SIGNOFF_CONFIG) differ from $(TOP_DIR)/bumps.toml"; exit 1; }
	@echo "power sources: $$(grep -c '\["M9"' $(TOP_DIR)/check/sources_flow.txt) feed points, equal in both files"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The check reads both placed levels, so the tile is placed first. It is
# first seen to fail on a copy of the top with tile 5 moved into the west
# margin, and, while the tile's utilization is pending, on an empty pending
# list.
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
	@: > $(TOP_DIR)/check/no_pending
	@! grep -q "^tile-utilization" signoff/pending \
	  || { ! $(PYTHON) scripts/check_floorplan.py --top $(TOP_DIR)/place.def $(TOP_CHECK_ARGS) \
	         --pending $(TOP_DIR)/check/no_pending > $(TOP_DIR)/check/no_pending.log \
	       && grep "^FAIL.*utilization" $(TOP_DIR)/check/no_pending.log \
	         | sed 's/^FAIL/utilization without its pending row, as it must:/' | grep .; }
	@$(PYTHON) scripts/check_floorplan.py --top $(TOP_DIR)/place.def $(TOP_CHECK_ARGS)

endif
