# ============================================================================
# handoff.mk
# Views of both final layouts for integration
# ============================================================================

HANDOFF_ROOT                   := $(BUILD)/handoff
HANDOFF_THREADS                := 4
HANDOFF_CORNERS                := SS TT FF
HANDOFF_CHECK_CORNERS          := SS FF
HANDOFF_SIGNOFF_REPORTS         = $(BUILD)/signoff/$(1)/report.json $(BUILD)/so_timing_$(1)/report.json
HANDOFF_SIGNOFF_CONFIG          = signoff/$(1).toml
HANDOFF_EXPLAINED              := flow/handoff_explained.txt

.PHONY: handoff handoff-level handoff-compare handoff-models

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
HANDOFF_RELEASE                := 4.0

# Each level runs in a make of its own with its settings, on the same run.
handoff: HANDOFF_RUN := $(shell date -u +%Y-%m-%dT%H:%M:%SZ), make $(MAKECMDGOALS) in $(CURDIR)
handoff:
	@$(MAKE) --no-print-directory DESIGN=txs_tile THREADS=$(HANDOFF_THREADS) HANDOFF_RUN='$(HANDOFF_RUN)' handoff-level
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_RUN='$(HANDOFF_RUN)' handoff-level
	@for level in txs_tile txs_top; do cat $(HANDOFF_ROOT)/$$level/readback/timing.txt; echo; done

# ============================================================================
# Release 3.0 against this build
# ============================================================================
# Needs tests/release_build.mk for the rebuilt release, whose views are
# written in its own tree by the targets of its own commit.
HANDOFF_REFERENCE              := 3.0
HANDOFF_REFERENCE_ID           := $(subst .,_,$(HANDOFF_REFERENCE))
HANDOFF_REFERENCE_ROOT         := $(RELEASE_$(HANDOFF_REFERENCE_ID)_ROOT)
HANDOFF_REFERENCE_VIEWS        := $(RELEASE_$(HANDOFF_REFERENCE_ID)_BUILD)/handoff
HANDOFF_REFERENCE_LOG          := $(HANDOFF_REFERENCE_ROOT)/views.log
HANDOFF_LEVELS                 := txs_tile txs_top
handoff_models                  = $(1)/$(2)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)/$(2)_$(corner).lib)
HANDOFF_REFERENCE_MODELS       := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_models,$(HANDOFF_REFERENCE_VIEWS),$(level)))

# That make keeps views whose inputs are unchanged, so their dates are
# renewed here.
$(HANDOFF_REFERENCE_MODELS) &: $(RELEASE_$(HANDOFF_REFERENCE_ID)_CHECKED)
	@echo "release $(HANDOFF_REFERENCE): views of both levels, log in $(HANDOFF_REFERENCE_LOG)"
	@rm -f $(HANDOFF_REFERENCE_LOG)
	@start=$$(date +%s); \
	  { $(call release_make,$(HANDOFF_REFERENCE_ID),DESIGN=txs_tile THREADS=$(HANDOFF_THREADS) handoff-models,$(HANDOFF_REFERENCE_LOG)) \
	    && $(call release_make,$(HANDOFF_REFERENCE_ID),TOP_LEVEL=1 THREADS=$(HANDOFF_THREADS) handoff-models,$(HANDOFF_REFERENCE_LOG)); } \
	  || { tail -n 30 $(HANDOFF_REFERENCE_LOG); echo "release $(HANDOFF_REFERENCE): views failed, see $(HANDOFF_REFERENCE_LOG)"; exit 1; }; \
	  echo "release $(HANDOFF_REFERENCE): views written in $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_REFERENCE_LOG)
	@ls $(HANDOFF_REFERENCE_MODELS) > /dev/null
	@touch $(HANDOFF_REFERENCE_MODELS)

# ----------------------------------------------------------------------------
# Comparison of each level
# ----------------------------------------------------------------------------
# This build must drop into the place of release 3.0, so the outline must be
# equal, and every pin must keep its direction, use, layers, edges and shapes
# and its order along each edge. The models must keep their pins, and the
# Liberty changes are listed.
#
# The comparison is first seen to fail on this build's SS model cut in half,
# on its abstract with one pin moved 2 um along its edge past its
# neighbours, mirrored onto the opposite edge, or put one metal layer lower,
# and on its abstract with the outline cut by 1 um at the east and north
# edges. Only the SIZE line is cut, so that the outline alone differs.
HANDOFF_CHECK_NAME             := check_$(HANDOFF_REFERENCE_ID)
HANDOFF_COMPARE_NAME           := compare_$(HANDOFF_REFERENCE_ID)
HANDOFF_MOVED_PIN_txs_tile     := sym_data[4] x
HANDOFF_MOVED_PIN_txs_top      := sym_valid y
HANDOFF_PIN_EDITS              := along:pin\ order across:edges layer:layers
handoff_level_make              = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(HANDOFF_THREADS) \
                                  $(if $(filter txs_top,$(1)),TOP_LEVEL=1,DESIGN=$(1))
handoff_view_pairs              = --lef $(1)/$(3)/$(3).lef $(2)/$(3)/$(3).lef $(foreach corner,$(HANDOFF_CORNERS), \
                                    --liberty $(corner) $(1)/$(3)/$(3)_$(corner).lib $(2)/$(3)/$(3)_$(corner).lib)
moved_pin                       = $(firstword $(HANDOFF_MOVED_PIN_$(1)))

# $(1) level, $(2) edit: along, across or layer
edit_pin                        = awk -v pin='$(call moved_pin,$(1))' -v axis=$(lastword $(HANDOFF_MOVED_PIN_$(1))) \
                                    -v edit=$(2) -v step=2 \
                                    '$$1 == "SIZE" { width = $$2; height = $$4 } \
                                    $$1 == "PIN" && $$2 == pin { inside = 1 } \
                                    inside && edit == "layer" && $$1 == "LAYER" { \
                                      number = substr($$2, 2) + 0; $$2 = "M" (number > 2 ? number - 1 : number + 1) } \
                                    inside && edit == "along" && $$1 == "RECT" { \
                                      if (axis == "x") { $$2 += step; $$4 += step } else { $$3 += step; $$5 += step } } \
                                    inside && edit == "across" && $$1 == "RECT" { \
                                      if (axis == "x") { low = height - $$5; $$5 = height - $$3; $$3 = low } \
                                      else { low = width - $$4; $$4 = width - $$2; $$2 = low } } \
                                    $$1 == "END" && $$2 == pin { inside = 0 } { print }'
shrink_outline                  = awk '$$1 == "SIZE" { $$2 = sprintf("%.4f", $$2 - 1); $$4 = sprintf("%.4f", $$4 - 1) } { print }'
compare_views                   = $(PYTHON) scripts/handoff_compare_views.py --outline equal

.PHONY: $(addprefix handoff-compare-,$(HANDOFF_LEVELS))

handoff-compare: $(addprefix handoff-compare-,$(HANDOFF_LEVELS))

$(addprefix handoff-compare-,$(HANDOFF_LEVELS)): handoff-compare-%: $(HANDOFF_REFERENCE_MODELS)
	@$(call handoff_level_make,$*) handoff-models
	@mkdir -p $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)
	@head -n $$(( $$(wc -l < $(HANDOFF_ROOT)/$*/$*_SS.lib) / 2 )) $(HANDOFF_ROOT)/$*/$*_SS.lib \
	  > $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/truncated_SS.lib
	@! $(compare_views) --liberty SS $(HANDOFF_REFERENCE_VIEWS)/$*/$*_SS.lib \
	  $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/truncated_SS.lib --output $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/truncated.txt \
	  > $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/truncated.log 2>&1
	@grep "^compare: " $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/truncated.log \
	  | sed 's/^compare: /$*: truncated Liberty, as it must fail: /' | grep .

	@for case in $(HANDOFF_PIN_EDITS); do \
	  edit=$${case%%:*}; caught="$${case#*:}"; check=$(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/pin_$$edit; \
	  $(call edit_pin,$*,$$edit) $(HANDOFF_ROOT)/$*/$*.lef > $$check.lef; \
	  ! $(compare_views) --lef $(HANDOFF_REFERENCE_VIEWS)/$*/$*.lef $$check.lef --output $$check.txt > $$check.log 2>&1 \
	    || { echo "$*: pin $(call moved_pin,$*) edited ($$edit) and passed"; exit 1; }; \
	  grep -F "FAIL $$caught" $$check.log | grep -qF '$(call moved_pin,$*)' \
	    || { echo "$*: pin $(call moved_pin,$*) edited ($$edit), no failure of its $$caught"; exit 1; }; \
	  grep -F "FAIL $$caught" $$check.log | grep -F '$(call moved_pin,$*)' | head -n 1 \
	    | sed "s/^ *FAIL /$*: pin edited ($$edit), as it must fail: /"; \
	done

	@$(shrink_outline) $(HANDOFF_ROOT)/$*/$*.lef > $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/shrunk.lef
	@! $(compare_views) --lef $(HANDOFF_ROOT)/$*/$*.lef $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/shrunk.lef \
	  --output $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/shrunk.txt > $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/shrunk.log 2>&1 \
	  || { echo "$*: outline cut by 1 um and passed"; exit 1; }
	@grep "^  FAIL outline of $*:" $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/shrunk.log \
	  | sed 's/^  FAIL /$*: outline cut by 1 um, as it must fail: /' | grep .

	@$(compare_views) --names $(HANDOFF_REFERENCE) $(HANDOFF_RELEASE) --level $* \
	  $(call handoff_view_pairs,$(HANDOFF_REFERENCE_VIEWS),$(HANDOFF_ROOT),$*) \
	  --output $(HANDOFF_ROOT)/$*/$(HANDOFF_COMPARE_NAME).txt > $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/compare.log 2>&1 \
	  || { sed -n '/^Verdict/,$$p' $(HANDOFF_ROOT)/$*/$(HANDOFF_CHECK_NAME)/compare.log; \
	       echo "$*: see $(HANDOFF_ROOT)/$*/$(HANDOFF_COMPARE_NAME).txt"; exit 1; }
	@sed -n 's/^Differences, largest first (\(.*\))$$/$*: differences by view: \1/p' $(HANDOFF_ROOT)/$*/$(HANDOFF_COMPARE_NAME).txt
	@awk '/^Arcs whose tables changed/ { table = 1; next } table && NF { shown = 1; print } table && shown && !NF { exit }' \
	  $(HANDOFF_ROOT)/$*/$(HANDOFF_COMPARE_NAME).txt
	@sed -n '/^Verdict/,$$p' $(HANDOFF_ROOT)/$*/$(HANDOFF_COMPARE_NAME).txt | sed '1,2d;s/^ */$*: /'

# ============================================================================
# Level settings
# ============================================================================
ifdef DESIGN
HANDOFF_LEVEL                  := $(DESIGN_NAME)
HANDOFF_RESULTS                := $(RESULTS_DIR)
HANDOFF_MODES                  := func shift
HANDOFF_LEF_FILES              := $(LAYOUT_LEF_FILES)
HANDOFF_TOP_LAYER              := $(MAX_ROUTING_LAYER)
HANDOFF_SUPPLIES               := VDD VSS
handoff_libs                    = $(call corner_libs,$(1),$(LAYOUT_VT))
handoff_mode_sdc                = constraints/$(HANDOFF_LEVEL)_$(1).sdc
handoff_stamp                   = $(stamp)
else ifeq ($(TOP_LEVEL),1)
HANDOFF_LEVEL                  := $(DESIGN_NAME)
HANDOFF_RESULTS                := $(TOP_DIR)
HANDOFF_MODES                  := func func_sw_off shift
HANDOFF_LEF_FILES              := $(LAYOUT_LEF_FILES)
HANDOFF_SUPPLIES               := VDD VDD_SW VSS
HANDOFF_UPF                    := upf/txs_top.upf

# The abstract covers the signal layers and the grid's M8 and M9, and the
# supply pins lie on M9 under the bumps.
HANDOFF_TOP_LAYER              := M9
export HANDOFF_BUMPS           := $(TOP_DIR)/bumps.toml
export BUMP_PAD
handoff_libs                    = $(LIB_FILES_$(1))
handoff_mode_sdc                = $(if $(filter func_sw_off,$(1)),constraints/txs_top_func.sdc \
                                    constraints/txs_top_func_sw_off.sdc,constraints/$(HANDOFF_LEVEL)_$(1).sdc)
handoff_stamp                   = $(top_stamp)
endif

ifdef HANDOFF_LEVEL

export HANDOFF_LEF_FILES
export HANDOFF_TOP_LAYER
HANDOFF_DIR                    := $(HANDOFF_ROOT)/$(HANDOFF_LEVEL)
HANDOFF_CHECK_DIR              := $(HANDOFF_DIR)/readback
HANDOFF_LOG_DIR                := $(HANDOFF_DIR)/logs
HANDOFF_STAMP                  := $(HANDOFF_DIR)/stamps/inputs.sha
HANDOFF_NAME                   := $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
HANDOFF_RUN                    ?= $(shell date -u +%Y-%m-%dT%H:%M:%SZ), make $(MAKECMDGOALS) in $(CURDIR)
HANDOFF_OPENROAD               := openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_ENV                     = DESIGN_NAME=$(HANDOFF_LEVEL) HANDOFF_DIR=$(HANDOFF_DIR)
handoff_corner                  = $(lastword $(subst _, ,$(1)))
handoff_mode                    = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))

# ----------------------------------------------------------------------------
# Liberty as the timer reads it
# ----------------------------------------------------------------------------
# Sign-off reads the clock gates without the condition on their CLK to GCLK
# fall arc, so the handoff does too. With the condition, shift mode found
# another register nearest the mean arrival and moved the tile's port
# budgets at SS by 2.5 ps.
HANDOFF_LIB_DIR                := $(HANDOFF_ROOT)/liberty
HANDOFF_GATE_LIBS              := $(foreach corner,$(HANDOFF_CORNERS),$(foreach lib,$(call handoff_libs,$(corner)), \
                                    $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB_DIR)/$(notdir $(lib)))))
handoff_timer_libs              = $(foreach lib,$(call handoff_libs,$(1)), \
                                    $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(HANDOFF_LIB_DIR)
	@sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	@test $$(grep -c "when : " $<) -gt $$(grep -c "when : " $@) || { echo "$@: no condition removed"; rm -f $@; exit 1; }

handoff_run = echo "$(HANDOFF_LEVEL): $(2)" && mkdir -p $(HANDOFF_LOG_DIR) $(HANDOFF_CHECK_DIR) \
              && ( $(1) ) > $(HANDOFF_LOG_DIR)/$(2).log 2>&1 \
              || { tail -n 30 $(HANDOFF_LOG_DIR)/$(2).log; echo "$(2) failed, see $(HANDOFF_LOG_DIR)/$(2).log"; exit 1; }

HANDOFF_SDCS                   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                                    $(HANDOFF_NAME)_$(mode)_$(corner).sdc))
HANDOFF_LIBS                   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_VIEWS                  := $(addprefix $(HANDOFF_NAME),.odb .def .gds .lef .spef .v _pg.v) $(HANDOFF_LIBS) \
                                  $(HANDOFF_SDCS) $(if $(HANDOFF_UPF),$(HANDOFF_DIR)/$(notdir $(HANDOFF_UPF)))
HANDOFF_TIMING                 := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
                                    $(HANDOFF_CHECK_DIR)/timing_$(mode)_$(corner).txt))
HANDOFF_CHECKS                 := $(HANDOFF_CHECK_DIR)/timing.txt $(HANDOFF_CHECK_DIR)/wrong_spef.txt \
                                  $(HANDOFF_CHECK_DIR)/views.txt $(HANDOFF_CHECK_DIR)/netlist.txt \
                                  $(HANDOFF_CHECK_DIR)/netlist_pg.txt $(HANDOFF_CHECK_DIR)/gds.txt \
                                  $(if $(HANDOFF_UPF),$(HANDOFF_DIR)/upf_read.txt)

handoff-level: $(HANDOFF_DIR)/MANIFEST.txt

handoff-models: $(HANDOFF_NAME).lef $(HANDOFF_LIBS)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --run '$(HANDOFF_RUN)'

# Every view is redone when the final layout, a script or a setting changes.
# The comparison with release 3.0 only reads views, so it is left out.
$(HANDOFF_STAMP): FORCE
	@$(call handoff_stamp,$(HANDOFF_RESULTS)/final.odb $(HANDOFF_RESULTS)/final.def $(HANDOFF_RESULTS)/final.gds \
	  $(HANDOFF_BUMPS) $(HANDOFF_UPF) $(HANDOFF_LEF_FILES) $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(mode))) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner))) $(SIGNOFF_SDC_DIR)/sdc.tcl \
	  $(filter-out scripts/handoff_compare_views.py,$(wildcard flow/handoff_*.tcl scripts/handoff_*.py)) flow/handoff.mk, \
	  PNR PNR_VERSION TECH_LEF RCX_RULES SET_RC_TCL HANDOFF_TOP_LAYER BUMP_PAD)

# ----------------------------------------------------------------------------
# Layout, stream and parasitics
# ----------------------------------------------------------------------------
$(HANDOFF_NAME).odb: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(HANDOFF_RESULTS)/final.odb $@

$(HANDOFF_NAME).def: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(HANDOFF_RESULTS)/final.def $@

$(HANDOFF_NAME).gds: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(HANDOFF_RESULTS)/final.gds $@

# OpenROAD's extractor, the one of sign-off, because the layout tool's own
# moved the tile's worst setup at SS by 5 ps against sign-off.
$(HANDOFF_NAME).spef: $(HANDOFF_NAME).def
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_DEF=$< HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff_spef.tcl,spef)

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
$(HANDOFF_NAME).lef: $(HANDOFF_NAME).odb
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_DB=$< $(PNR) flow/handoff_lef.tcl,lef)

$(HANDOFF_NAME)_pg.v: $(HANDOFF_NAME).v

$(HANDOFF_NAME).v: $(HANDOFF_NAME).odb
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_DB=$< $(PNR) flow/handoff_netlist.tcl,netlist)

$(HANDOFF_DIR)/$(notdir $(HANDOFF_UPF)): $(HANDOFF_STAMP)
	@cp $(HANDOFF_UPF) $@

# ----------------------------------------------------------------------------
# Constraints and timing models
# ----------------------------------------------------------------------------
# The arrival helper of the constraints runs in OpenROAD, as at sign-off.
# The layout tool's timer puts the clock arrivals some 0.03 ps away from
# OpenROAD's, which picks another register as the nearest to the mean and
# moved the tile's port budgets at SS by 1.1 ps.
$(HANDOFF_NAME)_%.sdc: $(HANDOFF_NAME).spef $(HANDOFF_GATE_LIBS)
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_DEF=$(HANDOFF_NAME).def HANDOFF_SPEF=$< HANDOFF_OUTPUT=$@ \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC_FILES='$(call handoff_mode_sdc,$(call handoff_mode,$*))' \
	  LIB_FILES='$(call handoff_timer_libs,$(call handoff_corner,$*))' $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl,sdc_$*)

# One corner a session, or every model gets the slow delays.
$(HANDOFF_NAME)_%.lib: $(HANDOFF_NAME)_func_%.sdc $(HANDOFF_NAME).spef $(HANDOFF_NAME).odb $(HANDOFF_GATE_LIBS)
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_DB=$(HANDOFF_NAME).odb HANDOFF_SPEF=$(HANDOFF_NAME).spef \
	  HANDOFF_SDC=$< HANDOFF_CORNER=$* LIB_FILES='$(call handoff_timer_libs,$*)' $(PNR) flow/handoff_liberty.tcl,liberty_$*)

# ----------------------------------------------------------------------------
# Timing read back
# ----------------------------------------------------------------------------
# The timer gets the written netlist, parasitics and constraints alone, and
# each figure must come within 1 ps of sign-off's on the same layout. A
# difference may pass only with its reason in $(HANDOFF_EXPLAINED).
$(HANDOFF_CHECK_DIR)/timing_%.txt: $(HANDOFF_NAME)_%.sdc $(HANDOFF_NAME).v $(HANDOFF_NAME).spef $(HANDOFF_LIBS)
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_NETLIST=$(HANDOFF_NAME).v HANDOFF_SPEF=$(HANDOFF_NAME).spef \
	  HANDOFF_SDC=$< HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LIBERTY=$(HANDOFF_NAME)_$(call handoff_corner,$*).lib HANDOFF_RESULT=$@ \
	  LIB_FILES='$(call handoff_timer_libs,$(call handoff_corner,$*))' $(PNR) flow/handoff_check_timing.tcl,check_timing_$*)

HANDOFF_COMPARE                 = $(PYTHON) scripts/handoff_compare_timing.py --level $(HANDOFF_LEVEL) \
                                  --def $(HANDOFF_RESULTS)/final.def --signoff $(call HANDOFF_SIGNOFF_REPORTS,$(HANDOFF_LEVEL)) \
                                  --config $(call HANDOFF_SIGNOFF_CONFIG,$(HANDOFF_LEVEL)) --explained $(HANDOFF_EXPLAINED)

$(HANDOFF_CHECK_DIR)/timing.txt: $(HANDOFF_TIMING)
	@$(HANDOFF_COMPARE) --output $@ $^

# The comparison is first seen to fail on parasitics with every capacitance
# doubled, read with the functional constraints at SS.
HANDOFF_WRONG                  := $(HANDOFF_CHECK_DIR)/wrong
$(HANDOFF_CHECK_DIR)/wrong_spef.txt: $(HANDOFF_NAME)_func_SS.sdc $(HANDOFF_NAME).v $(HANDOFF_NAME).spef $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_WRONG)
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 2 PF/' $(HANDOFF_NAME).spef > $(HANDOFF_WRONG)/doubled.spef
	@! cmp -s $(HANDOFF_WRONG)/doubled.spef $(HANDOFF_NAME).spef || { echo "wrong_spef: capacitance unit not found"; exit 1; }
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_NETLIST=$(HANDOFF_NAME).v HANDOFF_SPEF=$(HANDOFF_WRONG)/doubled.spef \
	  HANDOFF_SDC=$< HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_LIBERTY=$(HANDOFF_NAME)_SS.lib \
	  HANDOFF_RESULT=$(HANDOFF_WRONG)/timing_func_SS.txt LIB_FILES='$(call handoff_timer_libs,SS)' \
	  $(PNR) flow/handoff_check_timing.tcl,check_timing_wrong_spef)
	@! $(HANDOFF_COMPARE) --output $(HANDOFF_WRONG)/timing.txt $(HANDOFF_WRONG)/timing_func_SS.txt > $@ 2>&1
	@grep "FAIL\|differ" $@ | sed 's/^/wrong parasitics, as it must fail: /' | grep .

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------
$(HANDOFF_CHECK_DIR)/views.txt: $(HANDOFF_NAME).lef $(HANDOFF_NAME).def $(HANDOFF_NAME).v
	@$(call handoff_run,$(HANDOFF_ENV) $(PNR) flow/handoff_check_views.tcl,check_views)
	@cat $@

handoff_figure                  = $$(sed -n 's/^$(1) //p' $(HANDOFF_CHECK_DIR)/netlist_figures.txt)

$(HANDOFF_CHECK_DIR)/netlist.txt: $(HANDOFF_NAME).v
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_NETLIST=$< HANDOFF_RESULT=$@ HANDOFF_SUPPLIES= \
	  HANDOFF_INSTANCES=$(call handoff_figure,logic_instances) $(PNR) flow/handoff_check_netlist.tcl,check_netlist)
	@cat $@

$(HANDOFF_CHECK_DIR)/netlist_pg.txt: $(HANDOFF_NAME)_pg.v
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_NETLIST=$< HANDOFF_RESULT=$@ HANDOFF_SUPPLIES='$(HANDOFF_SUPPLIES)' \
	  HANDOFF_INSTANCES=$(call handoff_figure,instances) $(PNR) flow/handoff_check_netlist.tcl,check_netlist_pg)
	@cat $@

$(HANDOFF_CHECK_DIR)/gds.txt: $(HANDOFF_NAME).gds $(HANDOFF_NAME).def
	@$(call handoff_run,$(PYTHON_EXE) scripts/handoff_check_gds.py $< --design $(HANDOFF_LEVEL) \
	  --def $(HANDOFF_NAME).def --allow-empty $(GDS_ALLOW_EMPTY) --output $@,check_gds)
	@cat $@

# ----------------------------------------------------------------------------
# Power intent read against the final netlist
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/upf_read.txt: $(HANDOFF_DIR)/$(notdir $(HANDOFF_UPF)) $(HANDOFF_NAME).v
	@$(call handoff_run,$(HANDOFF_ENV) HANDOFF_NETLIST=$(HANDOFF_NAME).v HANDOFF_UPF=$< HANDOFF_RESULT=$@ \
	  $(PNR) flow/handoff_upf.tcl,upf)
	@cat $@

endif
