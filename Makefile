# ============================================================================
# Makefile
# Synthesis, layout and views of each level
# ============================================================================

PYTHON                         ?= python3
BUILD                          := build

include tools/tools.mk
include flow/top.mk
include tests/bench.mk
include tests/probe.mk
include tools/bench.mk
include tools/equiv.mk
include tests/netlist.mk
include tools/netlist_sim.mk
include tests/ci.mk
include tests/spares.mk
include tests/signoff.mk
include tests/power.mk
include tests/release_build.mk
include tests/release_1_3.mk
include tests/drc.mk
include formal/proofs.mk

.DELETE_ON_ERROR:
.PHONY: FORCE tile clean-tile

# ============================================================================
# Levels
# ============================================================================
# Each level runs the stages below in a make of its own, with its settings.
# The thread count is pinned so that the tile shares the machine with the top.
TILE_THREADS                   := 4

tile:
	@$(MAKE) --no-print-directory DESIGN=txs_tile THREADS=$(TILE_THREADS) timing views picture

tile-%:
	@$(MAKE) --no-print-directory DESIGN=txs_tile THREADS=$(TILE_THREADS) $*

clean-tile:
	rm -rf $(BUILD)/txs_tile

ifdef DESIGN

include flow/settings/asap7.mk
include flow/settings/$(DESIGN).mk

export THREADS
export RESULTS_DIR             := $(BUILD)/$(DESIGN)
export REPORTS_DIR             := $(RESULTS_DIR)/reports
export SIGNOFF_SDC_DIR         := /opt/signoff
export LIB_FILES               := $(LAYOUT_LIB_FILES)
LOG_DIR                        := $(RESULTS_DIR)/logs
STAMP_DIR                      := $(RESULTS_DIR)/stamps
VIEW_DIR                       := $(RESULTS_DIR)/views
SDC_INPUTS                     := $(SDC_FILE) $(SIGNOFF_SDC_DIR)/sdc.tcl
READ_INPUTS                    := flow/read_design.tcl $(SDC_INPUTS)
READ_SETTINGS                  := PNR PNR_VERSION DESIGN_NAME TECH_LEF LAYOUT_LEF_FILES LIB_FILES SET_RC_TCL \
                                  DONT_USE_CELLS REPAIR_ONLY_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                                  MIN_CLK_ROUTING_LAYER

# Hash of the files and settings that a stage reads; the stamp is rewritten,
# and the stage redone, only when that content changes.
stamp = $(PYTHON) scripts/stamp.py $@ $(foreach name,$(2),--var $(name)='$($(name))') $(1)

# Log of each step, with its tail shown on failure
run = echo "$(DESIGN_NAME): $(2)" && mkdir -p $(LOG_DIR) $(REPORTS_DIR) && ( $(1) ) > $(LOG_DIR)/$(2).log 2>&1 \
      || { tail -n 40 $(LOG_DIR)/$(2).log; echo "$(2) failed, see $(LOG_DIR)/$(2).log"; exit 1; }

.PHONY: synth floorplan pdn scan place timing cts global_route detailed_route eco finish gds views picture \
        spare-picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(RESULTS_DIR)/synth.v

$(RESULTS_DIR)/synth.v: $(STAMP_DIR)/synth.sha
	@$(call run,$(SYNTH) $(SYNTH_SCRIPT),synth)
	@cat $(REPORTS_DIR)/synth_results.txt

$(STAMP_DIR)/synth.sha: FORCE
	@$(call stamp,$(RTL_FILES) $(SDC_INPUTS) $(SYNTH_SCRIPT), \
	  SYNTH SYNTH_VERSION THREADS DESIGN_NAME SYNTH_LIB_FILES SYNTH_LEF_FILES SYNTH_DONT_USE_CELLS SYNTH_KEEP_CELLS \
	  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SYNTH_LATE_DERATE SYNTH_OPTIONS)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------
floorplan: $(RESULTS_DIR)/floorplan.odb
pdn: $(RESULTS_DIR)/pdn.odb
scan: $(RESULTS_DIR)/scan.odb

$(RESULTS_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@$(call run,$(PNR) $(FLOORPLAN_TCL),floorplan)

$(STAMP_DIR)/floorplan.sha: $(RESULTS_DIR)/synth.v FORCE
	@$(call stamp,$< $(READ_INPUTS) $(FLOORPLAN_TCL) $(MAKE_TRACKS), \
	  $(READ_SETTINGS) PLACE_SITE CORE_ROWS CORE_SITES CORE_MARGIN IO_PLACER_H IO_PLACER_V \
	  TAP_CELL_NAME TAP_DISTANCE)

$(RESULTS_DIR)/pdn.odb: $(STAMP_DIR)/pdn.sha
	@$(call run,$(PNR) $(PDN_TCL),pdn)

$(STAMP_DIR)/pdn.sha: $(RESULTS_DIR)/floorplan.odb FORCE
	@$(call stamp,$< $(READ_INPUTS) $(PDN_TCL),$(READ_SETTINGS) PDN_PIN_LAYER)

$(RESULTS_DIR)/scan.odb: $(STAMP_DIR)/scan.sha
	@$(call run,$(PNR) flow/scan_swap.tcl,scan)

$(STAMP_DIR)/scan.sha: $(RESULTS_DIR)/pdn.odb FORCE
	@$(call stamp,$< $(READ_INPUTS) flow/scan_swap.tcl,$(READ_SETTINGS))

# ----------------------------------------------------------------------------
# Placement with scan stitching
# ----------------------------------------------------------------------------
place: $(RESULTS_DIR)/place.odb

$(RESULTS_DIR)/place.odb: $(STAMP_DIR)/place.sha
	@$(call run,$(PNR) flow/place.tcl,place)

$(STAMP_DIR)/place.sha: $(RESULTS_DIR)/scan.odb FORCE
	@$(call stamp,$< $(READ_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/vt_repair.tcl \
	  scripts/spare_reach.tcl $(SLVT_REPAIR_TCL),$(READ_SETTINGS) PLACE_DENSITY SCAN_COLUMN_WIDTH PORT_BUFFER_CELL \
	  SPARE_REACH SPARE_SEEDS SPARE_REACH_LIMIT VT_MARGIN_PLACE VT_SLVT_SHARE)

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
timing: $(REPORTS_DIR)/place_summary.txt

$(REPORTS_DIR)/place_summary.txt: $(STAMP_DIR)/timing.sha
	@$(call run,$(PNR) flow/report_timing.tcl,timing)
	@$(PYTHON) scripts/path_summary.py $(REPORTS_DIR)/place_setup.json > $(REPORTS_DIR)/place_paths.txt
	@$(PYTHON) scripts/path_summary.py $(REPORTS_DIR)/place_unrepaired.json > $(REPORTS_DIR)/place_paths_unrepaired.txt
	@cat $@

$(STAMP_DIR)/timing.sha: $(RESULTS_DIR)/place.odb FORCE
	@$(call stamp,$< $(REPORTS_DIR)/place_unrepaired.json $(READ_INPUTS) flow/report_timing.tcl \
	  scripts/path_summary.py,$(READ_SETTINGS))

# ----------------------------------------------------------------------------
# Clock tree, with repair at the slow and fast corners
# ----------------------------------------------------------------------------
CORNER_INPUTS                  := flow/read_corners.tcl flow/stage_figures.tcl $(SDC_INPUTS)
CORNER_SETTINGS                := PNR PNR_VERSION DESIGN_NAME TECH_LEF LAYOUT_LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES \
                                  SET_RC_TCL DONT_USE_CELLS REPAIR_ONLY_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                                  MIN_CLK_ROUTING_LAYER

cts: $(RESULTS_DIR)/cts.odb

$(RESULTS_DIR)/cts.odb: $(STAMP_DIR)/cts.sha
	@$(call run,$(PNR) flow/cts.tcl,cts)
	@cat $(REPORTS_DIR)/cts_summary.txt

$(STAMP_DIR)/cts.sha: $(RESULTS_DIR)/place.odb FORCE
	@$(call stamp,$< $(CORNER_INPUTS) flow/cts.tcl flow/vt_repair.tcl $(CLOCK_TREE_TCL) $(SLVT_REPAIR_TCL), \
	  $(CORNER_SETTINGS) CLOCK_SKEW_LIMIT CLOCK_USEFUL_SKEW HOLD_MARGIN VT_MARGIN_CTS VT_SLVT_SHARE)

# ----------------------------------------------------------------------------
# Global route, with repair on its wires
# ----------------------------------------------------------------------------
global_route: $(RESULTS_DIR)/grt.odb

$(RESULTS_DIR)/grt.odb: $(STAMP_DIR)/global_route.sha
	@$(call run,$(PNR) flow/global_route.tcl,global_route)
	@cat $(REPORTS_DIR)/global_route_summary.txt

$(STAMP_DIR)/global_route.sha: $(RESULTS_DIR)/cts.odb FORCE
	@$(call stamp,$< $(CORNER_INPUTS) flow/global_route.tcl flow/power_recovery.tcl flow/vt_repair.tcl \
	  $(SLVT_REPAIR_TCL),$(CORNER_SETTINGS) ROUTE_LAYER_ADJUSTMENT HOLD_MARGIN POWER_RECOVERY_MARGIN VT_MARGIN_CTS \
	  VT_SLVT_SHARE)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route: $(RESULTS_DIR)/route.odb

$(RESULTS_DIR)/route.odb: $(STAMP_DIR)/detailed_route.sha
	@$(call run,$(PNR) flow/detailed_route.tcl,detailed_route)
	@cat $(REPORTS_DIR)/detailed_route_summary.txt

$(STAMP_DIR)/detailed_route.sha: $(RESULTS_DIR)/grt.odb FORCE
	@$(call stamp,$< $(CORNER_INPUTS) flow/detailed_route.tcl flow/route_checks.tcl,$(CORNER_SETTINGS) RCX_RULES)

# ----------------------------------------------------------------------------
# Vt changes on the routed layout
# ----------------------------------------------------------------------------
eco: $(RESULTS_DIR)/eco.odb

$(RESULTS_DIR)/eco.odb: $(STAMP_DIR)/eco.sha
	@$(call run,$(PNR) flow/vt_eco.tcl,eco)
	@cat $(REPORTS_DIR)/eco_steps.txt

$(STAMP_DIR)/eco.sha: $(RESULTS_DIR)/route.odb FORCE
	@$(call stamp,$< $(RESULTS_DIR)/route.spef $(CORNER_INPUTS) flow/vt_eco.tcl flow/vt_repair.tcl, \
	  $(CORNER_SETTINGS) VT_MARGIN_ECO VT_SLVT_SHARE HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Fill, final DEF and stream
# ----------------------------------------------------------------------------
finish: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds

$(RESULTS_DIR)/final.odb: $(STAMP_DIR)/finish.sha
	@$(call run,$(PNR) flow/finish.tcl,finish)
	@cat $(REPORTS_DIR)/final_summary.txt

$(STAMP_DIR)/finish.sha: $(RESULTS_DIR)/eco.odb FORCE
	@$(call stamp,$< $(CORNER_INPUTS) flow/finish.tcl,$(CORNER_SETTINGS) FILL_CELLS RCX_RULES)

$(RESULTS_DIR)/final.gds: $(STAMP_DIR)/gds.sha
	@$(call run,klayout -zz -r flow/merge_gds.py,gds)
	@tail -n 1 $(LOG_DIR)/gds.log

$(STAMP_DIR)/gds.sha: $(RESULTS_DIR)/final.odb FORCE
	@$(call stamp,$(RESULTS_DIR)/final.def flow/merge_gds.py $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(LAYOUT_LEF_FILES) \
	  $(LAYOUT_GDS_FILES),DESIGN_NAME LAYOUT_LEF_FILES LAYOUT_GDS_FILES)

# ----------------------------------------------------------------------------
# Views of the final layout for the next level
# ----------------------------------------------------------------------------
VIEWS                          := $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).gds \
                                  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_LIB_FILES                 = $(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner),$(LAYOUT_VT)))

views: $(VIEWS)

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(STAMP_DIR)/views.sha
	@$(call run,VIEW=lef $(PNR) flow/write_views.tcl,view_lef)

# One corner a session, or every view gets the slow clock-to-output.
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(STAMP_DIR)/views.sha
	@$(call run,VIEW=$* LIB_FILES='$(call corner_libs,$*,$(LAYOUT_VT))' $(PNR) flow/write_views.tcl,view_$*)

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	@cp $< $@

$(STAMP_DIR)/views.sha: $(RESULTS_DIR)/final.odb FORCE
	@$(call stamp,$< $(RESULTS_DIR)/final.spef $(READ_INPUTS) flow/write_views.tcl, \
	  $(READ_SETTINGS) VIEW_CORNERS VIEW_LIB_FILES)

# ----------------------------------------------------------------------------
# Pictures of the placed and the final layout
# ----------------------------------------------------------------------------
PICTURE                        := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_picture.tcl

picture: $(REPORTS_DIR)/place.png $(REPORTS_DIR)/final.png

$(REPORTS_DIR)/place.png: $(STAMP_DIR)/picture.sha
	@$(call run,PICTURE_STAGE=place PICTURE_WIDTH=1200 $(PICTURE),picture)

$(STAMP_DIR)/picture.sha: $(RESULTS_DIR)/place.odb FORCE
	@$(call stamp,$(RESULTS_DIR)/place.def flow/save_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

# Small enough for a README
$(REPORTS_DIR)/final.png: $(STAMP_DIR)/final_picture.sha
	@$(call run,PICTURE_STAGE=final PICTURE_WIDTH=600 $(PICTURE),final_picture)

$(STAMP_DIR)/final_picture.sha: $(RESULTS_DIR)/final.odb FORCE
	@$(call stamp,$(RESULTS_DIR)/final.def flow/save_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

# Spare clusters on the final layout, drawn by the GUI offscreen for its
# highlights and labels
spare-picture: $(REPORTS_DIR)/spares.png

$(REPORTS_DIR)/spares.png: $(STAMP_DIR)/spare_picture.sha
	@$(call run,PICTURE_RESOLUTION=0.06 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/spare_picture.tcl,spare_picture)

$(STAMP_DIR)/spare_picture.sha: $(RESULTS_DIR)/final.odb FORCE
	@$(call stamp,$(RESULTS_DIR)/final.def flow/spare_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

endif

include flow/handoff.mk

FORCE:
