# ============================================================================
# metal_demo.mk
# Metal-only flip of a revision bit on the top
# ============================================================================
# Needs flow/top.mk for the top's settings and its stream to GDS, and
# tests/netlist.mk with tools/netlist_sim.mk for the netlists and the
# simulator.

METAL_DIR              := $(BUILD)/txs_top_metal
METAL_BIT              := 0
METAL_NETS             := $(foreach side,high low,u_status.g_revision\[$(METAL_BIT)\].tie_$(side))

# ID of the final top, and the ID with the bit flipped
METAL_ID_START         := 54585312
METAL_ID_EDITED         = $(shell printf '%08x' $$(( 0x$(METAL_ID_START) ^ (1 << $(METAL_BIT)) )))

.PHONY: top-metal-demo

ifneq ($(TOP_LEVEL),1)

top-metal-demo:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

else

# ============================================================================
# Copy and net edit
# ============================================================================
# The copy is a test of the metal-only path and is never released. The
# final database and DEF of the top are written together, so the DEF stands
# for both.
$(METAL_DIR)/start.odb: $(TOP_DIR)/final.def
	@mkdir -p $(@D)
	@cp $(TOP_DIR)/final.odb $@

$(METAL_DIR)/final.def: $(METAL_DIR)/start.odb flow/top_metal_demo.tcl flow/top_corners.tcl flow/route_checks.tcl \
                        flow/top_summary.tcl
	@mkdir -p $(METAL_DIR)/logs
	@echo "txs_top: metal edit of revision bit $(METAL_BIT) on a copy of $(TOP_DIR)/final.odb"
	@$(call netlist_run,METAL_DIR=$(METAL_DIR) METAL_BIT=$(METAL_BIT) $(PNR) flow/top_metal_demo.tcl, \
	  $(METAL_DIR)/logs/edit.log)
	@grep -h "^bit \|^unrouted before" $(METAL_DIR)/logs/edit.log
	@grep -h "^Moved\|^Wire\|^Router\|^Antenna\|^Unrouted\|^Setup WNS, TNS at [SF]\|^Hold WNS, TNS at [SF]" \
	  $(METAL_DIR)/reports/metal_summary.txt

# ============================================================================
# Netlist of the edited top
# ============================================================================
$(METAL_DIR)/final.v: $(METAL_DIR)/final.def $(NETLIST_TILE_LEF)
	@$(call netlist_run,NETLIST_LEFS='$(TECH_LEF) $(NETLIST_CELL_LEFS) $(NETLIST_TILE_LEF) $(NETLIST_SRAM_LEF)' \
	  NETLIST_DEF=$< NETLIST_OUTPUT=$@ $(NETLIST_PNR) scripts/write_layout_netlist.tcl,$(METAL_DIR)/logs/netlist.log)

# ============================================================================
# GDS of the edited top
# ============================================================================
$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def $(TOP_GDS_FILES) $(KLAYOUT_TECH)
	@echo "txs_top: stream of $(METAL_DIR)/final.def"
	@$(call netlist_run,$(call top_stream,$<,$@),$(METAL_DIR)/logs/gds.log)
	@$(call stream_notes,$(METAL_DIR)/logs/gds.log)

# ============================================================================
# Checks of the edit and ID read
# ============================================================================
# The change list must show no cell added, removed, resized or moved, fill
# included, no change of a supply net's wires or vias, and changed pins on
# the two tie nets alone. It is first seen to fail on copies with the
# opposite tie moved, one filler moved and one supply wire widened.
#
# The edited copy must have no negative slack at any corner, and equal the
# final top's GDS on every layer below V1, M1 included. A V1 pad that reaches
# past its pin fails the XOR, although the router may draw one. Here every
# pad lies inside its pin. The XOR is first seen to fail on the stream of the
# copy with the tie moved.
#
# The ID bench is first seen to fail on the final top, which still reads the
# old ID.
METAL_CHANGES           = $(PYTHON) scripts/eco_changes.py
METAL_REPINNED          = --repinned $(foreach net,$(METAL_NETS),'$(net)')
METAL_TIE               = u_status\.g_revision\\\[$(METAL_BIT)\\\]\.u_tie_high
METAL_FILLER            = \S+ FILLER(xp5)?_ASAP7_75t_[A-Z]+ .*\+ (PLACED|FIXED)
METAL_SLACK             = $(PYTHON) scripts/check_slack.py --pending /dev/null --corner SS --corner FF
METAL_XOR               = $(PYTHON) scripts/gds_xor.py $(1) $(2) --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
                          --skip V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
METAL_BENCH_FILES       = tb/fakeram_256x128.sv tb/txs_regulator.sv tests/netlist/txs_id_tb.sv
METAL_BENCH_ARGS        = +period_ns=$(BENCH_PERIOD) +expected_id=$(1)

top-metal-demo: $(METAL_DIR)/final.v $(METAL_DIR)/final.gds $(TOP_DIR)/final.gds $(TOP_NETLIST_DEFAULT) \
                $(TILE_NETLIST_DEFAULT) $(NETLIST_MODELS)
	@echo "txs_top: change list from $(TOP_DIR)/final.def to $(METAL_DIR)/final.def"
	@sed -E 's/^( *- $(METAL_TIE) \S+ \+ [A-Z]+ \( )[0-9]+/\110000/' $(METAL_DIR)/final.def > $(METAL_DIR)/tie_moved.def
	@status=0; $(METAL_CHANGES) $(TOP_DIR)/final.def $(METAL_DIR)/tie_moved.def --metal-only $(METAL_REPINNED) \
	  > $(METAL_DIR)/tie_moved.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/tie_moved.log,^FAIL metal only: 1 cells moved,copy with the opposite tie moved)
	@sed -E '0,/^( *- $(METAL_FILLER) \( )[0-9]+/s//\110000/' $(METAL_DIR)/final.def > $(METAL_DIR)/fill_moved.def
	@status=0; $(METAL_CHANGES) $(TOP_DIR)/final.def $(METAL_DIR)/fill_moved.def --metal-only $(METAL_REPINNED) \
	  > $(METAL_DIR)/fill_moved.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/fill_moved.log,^FAIL metal only: 1 cells moved,copy with one filler moved)
	@awk '/^SPECIALNETS/ {special = 1} special && !done && sub(/ROUTED M[0-9]+ [1-9][0-9]*/, "&0") {done = 1} 1' \
	  $(METAL_DIR)/final.def > $(METAL_DIR)/supply_changed.def
	@status=0; $(METAL_CHANGES) $(TOP_DIR)/final.def $(METAL_DIR)/supply_changed.def --metal-only $(METAL_REPINNED) \
	  > $(METAL_DIR)/supply_changed.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/supply_changed.log,^FAIL metal only: 1 supply nets changed,copy with one supply wire widened)
	@$(METAL_CHANGES) $(TOP_DIR)/final.def $(METAL_DIR)/final.def --list --metal-only $(METAL_REPINNED) \
	  > $(METAL_DIR)/changes.txt 2>&1 \
	  || { cat $(METAL_DIR)/changes.txt; echo "FAIL the change list is not metal only"; exit 1; }
	@cat $(METAL_DIR)/changes.txt

	@echo "txs_top: slack of $(METAL_DIR)/final.def"
	@sed 's/^\(Hold WNS, TNS at FF (ps) *\)[0-9.]*/\1-4.0/' $(METAL_DIR)/reports/metal_summary.txt \
	  > $(METAL_DIR)/slack_negative.txt
	@status=0; $(METAL_SLACK) txs_top_metal=$(METAL_DIR)/slack_negative.txt > $(METAL_DIR)/slack_negative.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/slack_negative.log,^FAIL txs_top_metal hold/FF,summary with hold at FF made negative)
	@$(METAL_SLACK) txs_top_metal=$(METAL_DIR)/reports/metal_summary.txt > $(METAL_DIR)/slack.txt 2>&1 \
	  || { cat $(METAL_DIR)/slack.txt; echo "FAIL the edited top has negative slack"; exit 1; }
	@cat $(METAL_DIR)/slack.txt

	@echo "txs_top: XOR below V1 of $(TOP_DIR)/final.gds and $(METAL_DIR)/final.gds"
	@$(call netlist_run,$(call top_stream,$(METAL_DIR)/tie_moved.def,$(METAL_DIR)/tie_moved.gds), \
	  $(METAL_DIR)/logs/gds_tie_moved.log)
	@status=0; $(call METAL_XOR,$(TOP_DIR)/final.gds,$(METAL_DIR)/tie_moved.gds) > $(METAL_DIR)/xor_tie_moved.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/xor_tie_moved.log,^FAIL XOR,stream of the copy with the opposite tie moved)
	@$(call METAL_XOR,$(TOP_DIR)/final.gds,$(METAL_DIR)/final.gds) > $(METAL_DIR)/xor.txt 2>&1 \
	  || { cat $(METAL_DIR)/xor.txt; echo "FAIL the edited top differs below V1"; exit 1; }
	@cat $(METAL_DIR)/xor.txt

	@$(call netlist_list,$(METAL_DIR)/start.f,$(TILE_NETLIST_DEFAULT) $(TOP_NETLIST_DEFAULT) $(METAL_BENCH_FILES))
	@$(call netlist_list,$(METAL_DIR)/edited.f,$(TILE_NETLIST_DEFAULT) $(METAL_DIR)/final.v $(METAL_BENCH_FILES))
	@status=0; $(call netlist_sim,$(METAL_DIR)/start.f,txs_id_tb,$(METAL_DIR),$(call METAL_BENCH_ARGS,$(METAL_ID_EDITED))) \
	  > $(METAL_DIR)/start_new_id.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/start_new_id.log,^ID FAIL read 0x$(METAL_ID_START),final top expected to read 0x$(METAL_ID_EDITED))
	@status=0; $(call netlist_sim,$(METAL_DIR)/start.f,txs_id_tb,$(METAL_DIR),$(call METAL_BENCH_ARGS,$(METAL_ID_START))) \
	  > $(METAL_DIR)/start.log 2>&1 || status=$$?; \
	  grep -h "^ID read" $(METAL_DIR)/start.log; \
	  $(call netlist_verdict,$(METAL_DIR)/start.log,ID PASS,final top reads 0x$(METAL_ID_START))
	@status=0; $(call netlist_sim,$(METAL_DIR)/edited.f,txs_id_tb,$(METAL_DIR),$(call METAL_BENCH_ARGS,$(METAL_ID_EDITED))) \
	  > $(METAL_DIR)/edited.log 2>&1 || status=$$?; \
	  grep -h "^ID read" $(METAL_DIR)/edited.log; \
	  $(call netlist_verdict,$(METAL_DIR)/edited.log,ID PASS,edited top reads 0x$(METAL_ID_EDITED))

endif

	@echo "txs_top: spare check of $(METAL_DIR)/final.odb"
	@mkdir -p $(METAL_DIR)/reports $(METAL_DIR)/check
	@sed "s/REVISION = 8'h$(METAL_ID_START:545853%=%)/REVISION = 8'h$(METAL_ID_EDITED:545853%=%)/" $(REVISION_RTL) \
	  > $(METAL_DIR)/check/txs_status_edited.sv
	@! cmp -s $(REVISION_RTL) $(METAL_DIR)/check/txs_status_edited.sv || { echo "FAIL no REVISION in $(REVISION_RTL)"; exit 1; }
	@status=0; SPARE_DATABASE=$(METAL_DIR)/final.odb SPARE_REPORT=$(METAL_DIR)/check/spares_release_rtl.txt \
	  $(call spare_env,$(METAL_DIR),txs_top,$(SPARE_REACH_TOP),$(SPARE_CLOCKS_TOP),$(REVISION_RTL)) \
	  $(PNR) scripts/check_spares.tcl > $(METAL_DIR)/check/spares_release_rtl.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/check/spares_release_rtl.log,^FAIL revision bit $(METAL_BIT),edited top against the revision of the release RTL)
	@$(call spare_check,$(METAL_DIR),txs_top,$(SPARE_REACH_TOP),$(SPARE_CLOCKS_TOP),$(METAL_DIR)/check/txs_status_edited.sv,)
