# ============================================================================
# eco.mk
# Metal-only fix 1.3 of the release 1.2 top
# ============================================================================
# Needs flow/top.mk for the top's settings, stages and stream to GDS,
# tests/signoff.mk for the release check of the base, and tests/netlist.mk
# for the netlist writer.

ECO_DIR                := $(BUILD)/txs_top_eco
ECO_SRC                := $(ECO_DIR)/src
ECO_STAMP_DIR          := $(ECO_DIR)/stamps
ECO_LOG_DIR            := $(ECO_DIR)/logs

# Patches in the order of their names, applied to a copy of the folders that
# they touch
ECO_PATCHES            := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED             := rtl model tests tb
ECO_DESIGN             := designs/txs_top_eco.json
ECO_SPARES_USED        := eco/spares_used.txt

.PHONY: eco eco-patch eco-synth eco-fix eco-picture

ifneq ($(TOP_LEVEL),1)

# The base is built and must equal release 1.2 before anything of the fix
# runs. The patched copy's vectors are written too, since its sign-off bench
# reads them.
eco:
	@$(MAKE) --no-print-directory tile top
	@$(MAKE) --no-print-directory release-check
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) eco-synth eco-fix \
	  eco-vectors

eco-patch eco-synth eco-fix eco-picture:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

else

eco_stamp               = $(PYTHON) scripts/stamp.py $@ $(foreach name,$(2),--var $(name)='$($(name))') $(1)
eco_run                 = echo "txs_top_eco: $(2)" && mkdir -p $(ECO_LOG_DIR) \
                          && ( $(1) ) > $(ECO_LOG_DIR)/$(2).log 2>&1 \
                          || { tail -n 40 $(ECO_LOG_DIR)/$(2).log; echo "$(2) failed, see $(ECO_LOG_DIR)/$(2).log"; exit 1; }

# ============================================================================
# Patched copy
# ============================================================================
ECO_COPIED_FILES        = $(shell git ls-files $(ECO_COPIED))

eco-patch: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_STAMP_DIR)/patch.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_COPIED_FILES) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	  echo "txs_top_eco: $$patch applied to $(ECO_SRC)"; \
	done
	@touch $@

$(ECO_STAMP_DIR)/patch.sha: FORCE
	@mkdir -p $(@D)
	@$(call eco_stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES),)

# ============================================================================
# Synthesis of the patched copy
# ============================================================================
# The top's own synthesis stage, on the patched RTL in a folder of its own.
# Sign-off compares the fixed top with this netlist.
ECO_RTL_FILES           = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) scripts/design_files.py designs/txs_top.json))

# The stage's own target is phony, because the top's rules make the netlist
# under the folder given.
eco-synth: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory TOP_DIR=$(ECO_DIR)/synth RTL_FILES='$(ECO_RTL_FILES)' top-synth

# ============================================================================
# Fix
# ============================================================================
# The fix edits a copy of the base's final database. The database and DEF
# are written together, so the DEF stands for both.
eco-fix: $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds

$(ECO_DIR)/final.def: $(ECO_STAMP_DIR)/fix.sha
	@mkdir -p $(ECO_DIR)/reports
	@cp $(TOP_DIR)/final.odb $(ECO_DIR)/start.odb
	@$(call eco_run,ECO_DIR=$(ECO_DIR) $(PNR) eco/fix.tcl,fix)
	@grep -h "^WAKE terminal\|^spare used\|^revision bit\|^unrouted before\|^change \|^rerouted nets" $(ECO_LOG_DIR)/fix.log
	@cat $(ECO_DIR)/reports/spare_paths.txt
	@grep -h "^Setup WNS\|^Hold WNS\|^Router\|^Antenna\|^Unrouted" $(ECO_DIR)/reports/fix_summary.txt

$(ECO_STAMP_DIR)/fix.sha: $(TOP_DIR)/final.def FORCE
	@mkdir -p $(@D)
	@$(call eco_stamp,$(TOP_DIR)/final.odb eco/fix.tcl $(TOP_CORNER_INPUTS) flow/route_checks.tcl $(RCX_RULES), \
	  $(TOP_CORNER_SETTINGS) RCX_RULES)

$(ECO_DIR)/final.v: $(ECO_DIR)/final.def $(NETLIST_TILE_LEF)
	@$(call eco_run,NETLIST_LEFS='$(TECH_LEF) $(NETLIST_CELL_LEFS) $(NETLIST_TILE_LEF) $(NETLIST_SRAM_LEF)' \
	  NETLIST_DEF=$< NETLIST_OUTPUT=$@ $(NETLIST_PNR) scripts/write_layout_netlist.tcl,netlist)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(TOP_GDS_FILES) $(KLAYOUT_TECH)
	@$(call eco_run,$(call top_stream,$<,$@),gds)
	@$(call stream_notes,$(ECO_LOG_DIR)/gds.log)

# ============================================================================
# Picture
# ============================================================================
# A window around the used spare and the gates that the edits reach, with
# the edited nets highlighted
eco-picture: $(ECO_DIR)/reports/fix.png

$(ECO_DIR)/reports/fix.png: $(ECO_DIR)/final.def eco/picture.tcl $(ECO_SPARES_USED)
	@$(call eco_run,ECO_DIR=$(ECO_DIR) ECO_SPARES_USED=$(ECO_SPARES_USED) ECO_PICTURE_MARGIN=3 PICTURE_RESOLUTION=0.02 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit eco/picture.tcl,picture)

endif
