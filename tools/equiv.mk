# ============================================================================
# equiv.mk
# Equivalence of each level's last netlist with its RTL
# ============================================================================

EQUIV_DIR        := $(BUILD)/equiv
EQUIV_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef
EQUIV_CELL_LEFS  := $(foreach vt,R L SL,$(EQUIV_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
EQUIV_TECH_LEF   := $(EQUIV_LEF_DIR)/asap7_tech_1x_201209.lef
EQUIV_TILE_LEF   := $(BUILD)/txs_tile/views/txs_tile.lef
EQUIV_SRAM_LEF   := $(EQUIV_LEF_DIR)/fakeram_256x128.lef
EQUIV_REF_LIBS   := $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                    $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# Routed and filled database of each level. Fill and decap cells have no
# outputs, so the checker drops them with the taps.
EQUIV_TILE_DB    ?= $(BUILD)/txs_tile/final.odb
EQUIV_TOP_DB     ?= $(BUILD)/txs_top/final.odb

.PHONY: equiv tile-equiv top-equiv

equiv: tile-equiv top-equiv

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
# $(1) level, $(2) database, $(3) design file, $(4) macro LEFs, $(5) boxes, $(6) clocks
define equiv_level
	@test -f $(2) || { echo "$(1): no database $(2)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@echo "$(1): equivalence of $(2) with the RTL"
	@gatesyn ref --top $(1) $(foreach lib,$(EQUIV_REF_LIBS),--lib $(lib)) \
	  $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v $$($(PYTHON) scripts/design_files.py $(3)) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@TECH_LEF=$(EQUIV_TECH_LEF) NETLIST_LEFS="$(EQUIV_CELL_LEFS) $(4)" NETLIST_DB=$(2) \
	  NETLIST_OUT=$(EQUIV_DIR)/$(1)/netlist.v \
	  laypnr -no_init -no_splash -exit flow/write_netlist.tcl > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/$(1)/netlist.log; exit 1; }
	@$(PYTHON) scripts/drop_ports.py $(EQUIV_DIR)/$(1)/netlist.v $(EQUIV_DIR)/$(1)/in/net.v --module $(1) --port scan_out
	@$(PYTHON) tools/equiv_job.py $(EQUIV_DIR)/$(1)/job.yaml --top $(1) --lib-dir $(EQUIV_LIB_DIR) \
	  $(if $(filter txs_top,$(1)),--extra-lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib) \
	  $(foreach clock,$(6),--clock $(clock))
	@cd $$(realpath $(EQUIV_DIR)/$(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "$(1): equivalence failed (exit $$status), see $(EQUIV_DIR)/$(1)/run.log"; exit 1; fi
endef

tile-equiv:
	$(call equiv_level,txs_tile,$(EQUIV_TILE_DB),designs/txs_tile.json,,,clk)

top-equiv:
	$(call equiv_level,txs_top,$(EQUIV_TOP_DB),designs/txs_top.json,$(EQUIV_TILE_LEF) $(EQUIV_SRAM_LEF),txs_tile,clk mgmt_clk)
