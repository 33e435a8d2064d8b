# ============================================================================
# metal_demo.mk
# Metal-only flip of a revision bit on the top
# ============================================================================
# Needs flow/top.mk for the top's settings, and tests/netlist.mk with
# tools/netlist_sim.mk for the netlists and the simulator.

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
# Change list and ID read
# ============================================================================
# The change list must show no cell added, removed, resized or moved, fill
# included, and changed pins on the two tie nets alone. It is first seen to
# fail on a copy with the opposite tie moved. The ID bench is first seen to
# fail on the final top, which still reads the old ID.
METAL_CHANGES           = $(PYTHON) scripts/eco_changes.py
METAL_TIE               = u_status\.g_revision\\\[$(METAL_BIT)\\\]\.u_tie_high
METAL_BENCH_FILES       = tb/fakeram_256x128.sv tb/txs_regulator.sv tests/netlist/txs_id_tb.sv
METAL_BENCH_ARGS        = +period_ns=$(BENCH_PERIOD) +expected_id=$(1)

top-metal-demo: $(METAL_DIR)/final.v $(TOP_NETLIST_DEFAULT) $(TILE_NETLIST_DEFAULT) $(NETLIST_MODELS)
	@echo "txs_top: change list from $(TOP_DIR)/final.def to $(METAL_DIR)/final.def"
	@sed -E 's/^( *- $(METAL_TIE) \S+ \+ [A-Z]+ \( )[0-9]+/\110000/' $(METAL_DIR)/final.def > $(METAL_DIR)/tie_moved.def
	@status=0; $(METAL_CHANGES) $(TOP_DIR)/final.def $(METAL_DIR)/tie_moved.def --metal-only \
	  --repinned $(foreach net,$(METAL_NETS),'$(net)') > $(METAL_DIR)/tie_moved.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(METAL_DIR)/tie_moved.log,^FAIL metal only: 1 cells moved,copy with the opposite tie moved)
	@$(METAL_CHANGES) $(TOP_DIR)/final.def $(METAL_DIR)/final.def --list --metal-only \
	  --repinned $(foreach net,$(METAL_NETS),'$(net)') > $(METAL_DIR)/changes.txt 2>&1 \
	  || { cat $(METAL_DIR)/changes.txt; echo "FAIL the change list is not metal only"; exit 1; }
	@cat $(METAL_DIR)/changes.txt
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
