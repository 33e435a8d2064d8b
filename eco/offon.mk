# ============================================================================
# offon.mk
# Off-on run of the patched copy on the release 1.2 top
# ============================================================================
# Needs eco/eco.mk for the patched copy and the fixed top, and tests/netlist.mk
# with tools/netlist_sim.mk for the netlists and the simulator.

OFFON_SETTLE_DIR       := $(ECO_DIR)/offon_settle
OFFON_SETTLE_BENCH     := tb/fakeram_256x128.sv tb/txs_regulator.sv tb/txs_tb.sv tests/netlist/txs_offon_tb.sv
OFFON_SETTLE_CAUGHT    := NETLIST FAIL .* before VDD_SW settled

.PHONY: eco-offon-settle

ifneq ($(TOP_LEVEL),1)

eco-offon-settle:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

else

# ============================================================================
# Run on the base
# ============================================================================
# The patched bench must fail on the release 1.2 top, which releases tiles
# 4 to 7 before the rail settles. Its pass on the fixed top is the off-on
# run of make eco-netlist-checks, with the same bench and vectors. The
# player reads its vectors from tests/cases below the folder that it
# runs in, so both runs start in the patched copy and every path that they
# are given is absolute.
OFFON_SETTLE_PATH      := $(abspath $(OFFON_SETTLE_DIR))

offon_settle_files      = $(abspath $(TILE_NETLIST_DEFAULT) $(1) $(addprefix $(ECO_SRC)/,$(OFFON_SETTLE_BENCH)))

offon_settle_state      = $(call netlist_run,$(PYTHON) scripts/netlist_bench.py state --top $(1) \
                            --tile $(TILE_NETLIST_DEFAULT) --lef $(NETLIST_PIN_LEFS) --scope u_player.dut \
                            --output $(OFFON_SETTLE_DIR)/$(2)/txs_netlist_state.svh,$(OFFON_SETTLE_DIR)/$(2)/state.log)

offon_settle_run        = ( cd $(ECO_SRC) && $(call netlist_sim,$(OFFON_SETTLE_PATH)/$(1)/files.f,txs_offon_tb,$(OFFON_SETTLE_PATH)/$(1), \
                            $(NETLIST_OFFON_ARGS)) )

# Simulator cache and renamed cell models by absolute path as well
eco-offon-settle: NETLIST_DIR := $(abspath $(NETLIST_DIR))
eco-offon-settle: NETLIST_MODELS := $(abspath $(NETLIST_MODELS))

eco-offon-settle: $(TILE_NETLIST_DEFAULT) $(TOP_NETLIST_DEFAULT) $(NETLIST_MODELS) $(ECO_SRC)/patched
	@echo "txs_tile: $(TILE_NETLIST_DEFAULT)"
	@echo "txs_top:  $(TOP_NETLIST_DEFAULT) (release 1.2, must fail)"
	@echo "bench and vectors: $(ECO_SRC)"
	@mkdir -p $(OFFON_SETTLE_DIR)/base

	@$(call offon_settle_state,$(TOP_NETLIST_DEFAULT),base)
	@$(call netlist_list,$(OFFON_SETTLE_DIR)/base/files.f,$(call offon_settle_files,$(TOP_NETLIST_DEFAULT)))
	@status=0; $(call offon_settle_run,base) > $(OFFON_SETTLE_DIR)/base/run.log 2>&1 || status=$$?; \
	  grep -h "^rail settled\|^reset of tiles" $(OFFON_SETTLE_DIR)/base/run.log; \
	  $(call netlist_must_fail,$(OFFON_SETTLE_DIR)/base/run.log,$(OFFON_SETTLE_CAUGHT),release 1.2 top releases tiles 4 to 7 before the rail settles)

endif
