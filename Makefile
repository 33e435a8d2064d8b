# ============================================================================
# Makefile
# Synthesis, layout and views of each level
# ============================================================================

PYTHON                         ?= python3
BUILD                          := build

include tools/tools.mk
include flow/top.mk
include tests/bench.mk
include tools/bench.mk
include tools/equiv.mk

.DELETE_ON_ERROR:
.PHONY: FORCE tile clean-tile

# ============================================================================
# Levels
# ============================================================================
# Each level runs the stages below in a make of its own, with its settings.
tile:
	@$(MAKE) --no-print-directory DESIGN=txs_tile timing views picture

tile-%:
	@$(MAKE) --no-print-directory DESIGN=txs_tile $*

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

.PHONY: synth floorplan pdn scan place timing views picture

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
	  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT)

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
	  $(READ_SETTINGS) PLACE_SITE CORE_UTILIZATION CORE_GROWTH CORE_MARGIN IO_PLACER_H IO_PLACER_V \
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
	@$(call stamp,$< $(READ_INPUTS) flow/place.tcl flow/scan_stitch.tcl $(SLVT_REPAIR_TCL), \
	  $(READ_SETTINGS) PLACE_DENSITY SCAN_COLUMN_WIDTH PORT_BUFFER_CELL)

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
# Views for the next level
# ----------------------------------------------------------------------------
VIEWS                          := $(VIEW_DIR)/$(DESIGN_NAME).lef \
                                  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_LIB_FILES                 = $(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner),$(LAYOUT_VT)))

views: $(VIEWS)

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(STAMP_DIR)/views.sha
	@$(call run,VIEW=lef $(PNR) flow/write_views.tcl,view_lef)

# One corner a session, or every view gets the slow clock-to-output.
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(STAMP_DIR)/views.sha
	@$(call run,VIEW=$* LIB_FILES='$(call corner_libs,$*,$(LAYOUT_VT))' $(PNR) flow/write_views.tcl,view_$*)

$(STAMP_DIR)/views.sha: $(RESULTS_DIR)/place.odb FORCE
	@$(call stamp,$< $(READ_INPUTS) flow/write_views.tcl,$(READ_SETTINGS) VIEW_CORNERS VIEW_LIB_FILES)

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------
picture: $(REPORTS_DIR)/place.png

$(REPORTS_DIR)/place.png: $(STAMP_DIR)/picture.sha
	@$(call run,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/save_picture.tcl,picture)

$(STAMP_DIR)/picture.sha: $(RESULTS_DIR)/place.odb FORCE
	@$(call stamp,$(RESULTS_DIR)/place.def flow/save_picture.tcl,TECH_LEF LAYOUT_LEF_FILES)

endif

FORCE:
