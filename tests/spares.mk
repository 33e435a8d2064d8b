# ============================================================================
# spares.mk
# Spare cells and revision ties of both final levels
# ============================================================================
# Needs tools/tools.mk for the layout tool, flow/top.mk for the top's
# folder, thread count and Liberty files, and the tile's settings for its own.

.PHONY: spare-check top-spare-check spare-slack top-spare-slack

# ============================================================================
# Limits and inputs
# ============================================================================
# Reach in um, from a register's centre to the nearest cluster centre. A
# metal set lists the spares that it uses, and the revision code is the
# RTL's REVISION parameter.
SPARE_REACH_TILE               := 20
SPARE_REACH_TOP                := 40
SPARE_CLOCKS_TILE              := clk
SPARE_CLOCKS_TOP               := clk mgmt_clk
SPARE_USED                     := flow/spares_used.txt
REVISION_RTL                   := rtl/txs_status.sv

# ============================================================================
# Check of one level
# ============================================================================
# Each kind of bad copy is made from the level's final database by the
# fixture and must fail on the line given here. The real check runs even
# when a bad copy could not be made, so that its report is written, and the
# target then fails.
SPARE_FAULTS_TILE              := output input gated slvt
SPARE_FAULTS_TOP               := output input revision reader gated slvt
SPARE_CAUGHT_output            := ^FAIL spare output .* fault_load/
SPARE_CAUGHT_input             := ^FAIL spare input .*: floating$$
SPARE_CAUGHT_revision          := ^FAIL revision bit 0: .* drives 0 loads
SPARE_CAUGHT_reader            := ^FAIL revision bit 0: .* from its reader
SPARE_CAUGHT_gated             := ^FAIL spare clock .*: behind clock gate
SPARE_CAUGHT_slvt              := ^FAIL spare .* is [A-Za-z0-9]*_ASAP7_75t_SL, not a master
SPARE_LABEL_output             := connected spare output
SPARE_LABEL_input              := floating spare input
SPARE_LABEL_revision           := folded revision bit
SPARE_LABEL_reader             := revision tie moved from its reader
SPARE_LABEL_gated              := gated spare clock
SPARE_LABEL_slvt               := spare swapped to SLVT

# The place stage of each level stops on the reach table of its own report.
# The reader must fail on a copy of that report with the farthest register
# moved 0.01 um past the reach.
# $(1) level folder, $(2) reach
spare_reach                     = skip=; \
                                  tclsh scripts/spare_reach.tcl $(1)/reports/spares.txt $(2) || failed=1; \
                                  awk -v limit=$(2) '/^any cluster / { sub(/[0-9]+\.[0-9]+/, sprintf("%.2f", limit + 0.01)) } 1' \
                                    $(1)/reports/spares.txt > $(1)/check/spares_reach.txt; \
                                  ! tclsh scripts/spare_reach.tcl $(1)/check/spares_reach.txt $(2) > $(1)/check/spares_reach.log 2>&1 \
                                  || { echo "FAIL the spare reach reader passed a register beyond $(2) um"; skip=1; }; \
                                  [ -n "$$skip" ] \
                                  || grep -m 1 "^FAIL registers beyond the spare reach" $(1)/check/spares_reach.log \
                                       | sed 's/^FAIL /register moved past the reach, as it must: /' | grep . \
                                  || { echo "FAIL no reach failure in $(1)/check/spares_reach.log"; skip=1; }; \
                                  [ -z "$$skip" ] || failed=1;

# $(1) level folder, $(2) level, $(3) reach, $(4) clock ports, $(5) RTL of the revision code
spare_env                       = SPARE_LEVEL=$(2) SPARE_REACH=$(3) SPARE_CLOCKS='$(4)' SPARE_USED=$(SPARE_USED) \
                                  REVISION_RTL=$(5)

# $(1) to $(5) as above, $(6) fault
spare_fault                     = skip=; SPARE_DATABASE=$(1)/final.odb SPARE_FAULT=$(6) \
                                  SPARE_FAULT_DATABASE=$(1)/check/spares_$(6).odb \
                                  $(spare_env) $(PNR) tests/fixtures/spare_faults.tcl > $(1)/check/spares_$(6)_copy.log 2>&1 \
                                  || { tail -n 1 $(1)/check/spares_$(6)_copy.log; \
                                       echo "FAIL no $(SPARE_LABEL_$(6)) copy of $(1)/final.odb"; skip=1; }; \
                                  [ -n "$$skip" ] \
                                  || ! SPARE_DATABASE=$(1)/check/spares_$(6).odb SPARE_REPORT=$(1)/check/spares_$(6).txt \
                                       $(spare_env) $(PNR) scripts/check_spares.tcl > $(1)/check/spares_$(6).log 2>&1 \
                                  || { echo "FAIL the spare check passed a $(SPARE_LABEL_$(6))"; skip=1; }; \
                                  [ -n "$$skip" ] \
                                  || grep -m 1 "$(SPARE_CAUGHT_$(6))" $(1)/check/spares_$(6).log \
                                       | sed 's/^FAIL /$(SPARE_LABEL_$(6)), as it must: /' | grep . \
                                  || { echo "FAIL no line $(SPARE_CAUGHT_$(6)) in $(1)/check/spares_$(6).log"; skip=1; }; \
                                  [ -z "$$skip" ] || failed=1;

spare_check                     = mkdir -p $(1)/check; failed=; \
                                  $(call spare_reach,$(1),$(3)) \
                                  $(foreach fault,$(6),$(call spare_fault,$(1),$(2),$(3),$(4),$(5),$(fault))) \
                                  SPARE_DATABASE=$(1)/final.odb SPARE_REPORT=$(1)/reports/spares_check.txt \
                                    $(spare_env) $(PNR) scripts/check_spares.tcl > $(1)/check/spares_final.log 2>&1; \
                                  status=$$?; grep "^FAIL\|^spare check\|^report in\|^Error" $(1)/check/spares_final.log; \
                                  [ -z "$$failed" ] && [ $$status -eq 0 ] \
                                  && grep -q "^spare check $(2): PASS" $(1)/reports/spares_check.txt

# ============================================================================
# Slack of the served registers
# ============================================================================
# A fix through a spare at the reach costs the setup slack given in design
# specification section 11.3. Setup is timed at SS and hold at FF on
# sign-off's parasitics, in every functional mode, each corner and mode in a
# session of its own. A negative margin is reported and does not fail.
SPARE_NAME_TILE                := txs_tile
SPARE_NAME_TOP                 := txs_top
SPARE_COST_TILE                := 40
SPARE_COST_TOP                 := 90
SPARE_PARASITICS_TILE          ?= $(BUILD)/signoff/txs_tile/parasitics
SPARE_PARASITICS_TOP           ?= $(BUILD)/signoff/txs_top/parasitics
SPARE_MODES_TILE               := func=constraints/txs_tile_func.sdc
SPARE_MODES_TOP                := func=constraints/txs_top_func.sdc \
                                  func_sw_off=constraints/txs_top_func.sdc,constraints/txs_top_func_sw_off.sdc
SPARE_SLACK_CORNERS            := setup=SS hold=FF

# The report must fail on a copy with one cluster moved out of reach of
# every register, and on a folder without parasitics.
SPARE_SLACK_FAULTS             := moved parasitics
SPARE_SLACK_CAUGHT_moved       := ^FAIL cluster [0-9]* at .* has no register within the reach
SPARE_SLACK_CAUGHT_parasitics  := ^FAIL no parasitics
SPARE_SLACK_LABEL_moved        := cluster moved away
SPARE_SLACK_LABEL_parasitics   := missing parasitics

spare_name                      = $(firstword $(subst =, ,$(1)))
spare_value                     = $(lastword $(subst =, ,$(1)))
spare_table                     = $(1)/$(call spare_name,$(2))_$(call spare_value,$(3))

# $(1) database, $(2) work folder, $(3) parasitics folder, $(4) mode=constraints, $(5) check=corner
spare_slack_timing              = SPARE_SLACK_DATABASE=$(1) SPARE_SLACK_PARASITICS=$(3)/$(call spare_value,$(5)).spef \
                                  SPARE_SLACK_SDC=$(call spare_value,$(4)) SPARE_SLACK_MODE=$(call spare_name,$(4)) \
                                  SPARE_SLACK_CHECK=$(call spare_name,$(5)) SPARE_SLACK_CORNER=$(call spare_value,$(5)) \
                                  SPARE_SLACK_LIBS='$(call spare_slack_libs,$(call spare_value,$(5)))' \
                                  SPARE_SLACK_TABLE=$(call spare_table,$(2),$(4),$(5)).tsv \
                                  $(PNR) scripts/register_slack.tcl > $(call spare_table,$(2),$(4),$(5)).log 2>&1 || status=1;

# $(1) database, $(2) work folder, $(3) parasitics folder, $(4) report, $(5) TILE or TOP. Leaves status
# at 1 where a session or the report failed.
spare_slack_run                 = rm -rf $(2); mkdir -p $(2); status=0; \
                                  $(foreach mode,$(SPARE_MODES_$(5)),$(foreach corner,$(SPARE_SLACK_CORNERS), \
                                    $(call spare_slack_timing,$(1),$(2),$(3),$(mode),$(corner)))) \
                                  SPARE_SLACK_DATABASE=$(1) SPARE_SLACK_REPORT=$(4) \
                                  SPARE_SLACK_TABLES="$(foreach mode,$(SPARE_MODES_$(5)), \
                                    $(foreach corner,$(SPARE_SLACK_CORNERS),$(call spare_table,$(2),$(mode),$(corner)).tsv))" \
                                  SPARE_LEVEL=$(SPARE_NAME_$(5)) SPARE_REACH=$(SPARE_REACH_$(5)) SPARE_COST=$(SPARE_COST_$(5)) \
                                  SPARE_USED=$(SPARE_USED) $(PNR) scripts/spare_slack.tcl > $(2)/report.log 2>&1 || status=1;

# Bad inputs of a level folder: the command that makes one, then its database and parasitics folder
spare_slack_copy_moved          = SPARE_DATABASE=$(1)/final.odb SPARE_FAULT=moved \
                                  SPARE_FAULT_DATABASE=$(1)/check/spare_slack_moved.odb $(PNR) tests/fixtures/spare_faults.tcl
spare_slack_input_moved         = $(1)/check/spare_slack_moved.odb $(SPARE_PARASITICS_$(2))
spare_slack_copy_parasitics     = rm -rf $(1)/check/spare_slack_none && mkdir $(1)/check/spare_slack_none
spare_slack_input_parasitics    = $(1)/final.odb $(1)/check/spare_slack_none

# $(1) level folder, $(2) TILE or TOP, $(3) fault
spare_slack_fault               = skip=; ( $(call spare_slack_copy_$(3),$(1)) ) > $(1)/check/spare_slack_$(3)_copy.log 2>&1 \
                                  || { tail -n 1 $(1)/check/spare_slack_$(3)_copy.log; \
                                       echo "FAIL no $(SPARE_SLACK_LABEL_$(3)) input from $(1)/final.odb"; skip=1; }; \
                                  if [ -z "$$skip" ]; then \
                                    work=$(1)/check/spare_slack_$(3); \
                                    database=$(word 1,$(call spare_slack_input_$(3),$(1),$(2))); \
                                    parasitics=$(word 2,$(call spare_slack_input_$(3),$(1),$(2))); \
                                    $(call spare_slack_run,$$database,$$work,$$parasitics,$$work/report.txt,$(2)) \
                                    [ $$status -ne 0 ] || { echo "FAIL the spare slack report passed a $(SPARE_SLACK_LABEL_$(3))"; skip=1; }; \
                                  fi; \
                                  [ -n "$$skip" ] \
                                  || cat $(1)/check/spare_slack_$(3)/*.log | grep -m 1 "$(SPARE_SLACK_CAUGHT_$(3))" \
                                       | sed 's/^FAIL /$(SPARE_SLACK_LABEL_$(3)), as it must: /' | grep . \
                                  || { echo "FAIL no line $(SPARE_SLACK_CAUGHT_$(3)) in $(1)/check/spare_slack_$(3)"; skip=1; }; \
                                  [ -z "$$skip" ] || failed=1;

# $(1) level folder, $(2) TILE or TOP
spare_slack                     = mkdir -p $(1)/check; failed=; \
                                  $(foreach fault,$(SPARE_SLACK_FAULTS),$(call spare_slack_fault,$(1),$(2),$(fault))) \
                                  work=$(1)/check/spare_slack; report=$(1)/reports/spare_slack.txt; \
                                  $(call spare_slack_run,$(1)/final.odb,$$work,$(SPARE_PARASITICS_$(2)),$$report,$(2)) \
                                  cat $$work/*.log | grep "^FAIL\|^register slack\|^cluster\|^spare slack\|^report in\|^Error"; \
                                  [ -z "$$failed" ] && [ $$status -eq 0 ] && grep -q "^spare slack $(SPARE_NAME_$(2)): PASS" $$report

# ============================================================================
# Targets
# ============================================================================
# make spare-check and make spare-slack run both levels, each in the make of
# its level, as the tile- and top- targets do one.
ifeq ($(TOP_LEVEL),1)

export SPARE_REACH_LIMIT        := $(SPARE_REACH_TOP)

top-spare-check:
	@$(call spare_check,$(TOP_DIR),txs_top,$(SPARE_REACH_TOP),$(SPARE_CLOCKS_TOP),$(REVISION_RTL),$(SPARE_FAULTS_TOP))

# The tile is a cell here, with its view of the corner.
spare_slack_libs                = $(LIB_FILES_$(1))

top-spare-slack:
	@$(call spare_slack,$(TOP_DIR),TOP)

else ifdef DESIGN

export SPARE_REACH_LIMIT        := $(SPARE_REACH_TILE)

spare-check:
	@$(call spare_check,$(RESULTS_DIR),$(DESIGN_NAME),$(SPARE_REACH_TILE),$(SPARE_CLOCKS_TILE),,$(SPARE_FAULTS_TILE))

spare_slack_libs                = $(call corner_libs,$(1),$(LAYOUT_VT))

spare-slack:
	@$(call spare_slack,$(RESULTS_DIR),TILE)

else

# The top is checked even when the tile fails, so that both reports are written.
spare-check:
	@status=0; $(MAKE) --no-print-directory tile-spare-check || status=1; \
	  $(MAKE) --no-print-directory top-spare-check || status=1; exit $$status

top-spare-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

spare-slack:
	@status=0; $(MAKE) --no-print-directory tile-spare-slack || status=1; \
	  $(MAKE) --no-print-directory top-spare-slack || status=1; exit $$status

top-spare-slack:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

endif
