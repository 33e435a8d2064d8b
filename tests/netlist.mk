# ============================================================================
# netlist.mk
# Checks of the layout netlists beyond sign-off
# ============================================================================
# Needs tools/netlist_sim.mk for the commands, and tests/bench.mk for the
# clock period of the bench runs.

NETLIST_DIR            := $(BUILD)/netlist
NETLIST_THREADS        := 2
NETLIST_NOT_FINAL      := placed netlist, not final
comma                  := ,

ifeq ($(origin corner_libs),undefined)
include flow/settings/asap7.mk
endif

.PHONY: netlist-checks netlist-clamps netlist-slvt netlist-offon netlist-reset-x netlist-bist netlist-scan \
        netlist-timing

netlist-checks: netlist-clamps netlist-slvt netlist-offon netlist-reset-x netlist-bist netlist-scan netlist-timing

# ============================================================================
# Netlists
# ============================================================================
# Each level's netlist is written from its routed DEF once the flow has made
# it, else from the placed DEF. TILE_NETLIST and TOP_NETLIST on the command
# line take any other netlist.
NETLIST_LEF_DIR        := $(PLATFORM_DIR)/lef
NETLIST_CELL_LEFS      := $(foreach vt,R L SL,$(NETLIST_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
NETLIST_SRAM_LEF       := $(NETLIST_LEF_DIR)/fakeram_256x128.lef
NETLIST_TILE_LEF       := $(BUILD)/txs_tile/views/txs_tile.lef
NETLIST_PIN_LEFS       := $(NETLIST_CELL_LEFS) $(NETLIST_SRAM_LEF)

netlist_def             = $(or $(wildcard $(BUILD)/$(1)/final.def),$(BUILD)/$(1)/place.def)
netlist_stage           = $(if $(wildcard $(BUILD)/$(1)/final.def),final netlist,$(NETLIST_NOT_FINAL))

TILE_NETLIST_DEFAULT   := $(NETLIST_DIR)/txs_tile.v
TOP_NETLIST_DEFAULT    := $(NETLIST_DIR)/txs_top.v
TILE_NETLIST           ?= $(TILE_NETLIST_DEFAULT)
TOP_NETLIST            ?= $(TOP_NETLIST_DEFAULT)
NETLISTS               := $(TILE_NETLIST) $(TOP_NETLIST)

netlist_tile_label      = $(if $(filter $(TILE_NETLIST_DEFAULT),$(TILE_NETLIST)),$(call netlist_stage,txs_tile),given netlist)
netlist_top_label       = $(if $(filter $(TOP_NETLIST_DEFAULT),$(TOP_NETLIST)),$(call netlist_stage,txs_top),given netlist)
netlist_banner          = echo "txs_tile: $(TILE_NETLIST) ($(netlist_tile_label))"; \
                          echo "txs_top:  $(TOP_NETLIST) ($(netlist_top_label))"

# Log of a step, with its tail shown on failure
netlist_run             = ( $(1) ) > $(2) 2>&1 || { tail -n 20 $(2); echo "FAIL see $(2)"; exit 1; }

$(TILE_NETLIST_DEFAULT): $(call netlist_def,txs_tile)
	@mkdir -p $(@D)
	@echo "txs_tile: $(call netlist_stage,txs_tile), from $<"
	@$(call netlist_run,NETLIST_LEFS='$(TECH_LEF) $(NETLIST_CELL_LEFS)' NETLIST_DEF=$< NETLIST_OUTPUT=$@ \
	  $(NETLIST_PNR) scripts/write_layout_netlist.tcl,$(NETLIST_DIR)/txs_tile.log)

$(TOP_NETLIST_DEFAULT): $(call netlist_def,txs_top) $(NETLIST_TILE_LEF)
	@mkdir -p $(@D)
	@echo "txs_top: $(call netlist_stage,txs_top), from $<"
	@$(call netlist_run,NETLIST_LEFS='$(TECH_LEF) $(NETLIST_CELL_LEFS) $(NETLIST_TILE_LEF) $(NETLIST_SRAM_LEF)' NETLIST_DEF=$< \
	  NETLIST_OUTPUT=$@ $(NETLIST_PNR) scripts/write_layout_netlist.tcl,$(NETLIST_DIR)/txs_top.log)

# ============================================================================
# Cell models
# ============================================================================
# The kit has Verilog models of its RVT cells alone. LVT and SLVT cells have
# the same functions, so they take renamed copies, made outside the repository.
NETLIST_MODEL_DIR      := $(PLATFORM_DIR)/verilog/stdcell
NETLIST_FAMILIES       := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
                          SIMPLE_RVT_TT_201020
NETLIST_MODELS         := $(foreach family,$(NETLIST_FAMILIES),$(NETLIST_MODEL_DIR)/asap7sc7p5t_$(family).v) \
                          $(foreach vt,L SL,$(foreach family,$(NETLIST_FAMILIES),$(NETLIST_DIR)/cells/$(vt)_$(family).v))

$(NETLIST_DIR)/cells/L_%.v: $(NETLIST_MODEL_DIR)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(NETLIST_DIR)/cells/SL_%.v: $(NETLIST_MODEL_DIR)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# File list of a bench: the cell models, then the given files
netlist_list            = printf -- '-v %s\n' $(NETLIST_MODELS) > $(1) && printf '%s\n' $(2) >> $(1)

# ============================================================================
# Verdicts
# ============================================================================
# A run passes with exit status 0, its pass line and no FAIL line. A run on a
# bad input must end with a failure that names what was wrong.
netlist_verdict         = if [ $$status -eq 0 ] && grep -qx '$(2)' $(1) && ! grep -q 'FAIL' $(1); then \
                            echo "PASS $(3)"; \
                          else \
                            echo "FAIL $(3): $$(grep -m 1 'FAIL' $(1) || tail -n 1 $(1))"; exit 1; \
                          fi

netlist_must_fail       = if [ $$status -ne 0 ] && grep -q '$(2)' $(1); then \
                            echo "$(3), as it must: $$(grep -m 1 '$(2)' $(1))"; \
                          else \
                            echo "FAIL $(3) was not caught, see $(1)"; exit 1; \
                          fi

# ============================================================================
# Clamps
# ============================================================================
NETLIST_CLAMPS         := $(NETLIST_DIR)/clamps
CLAMP_CHECK             = $(PYTHON) scripts/check_clamps.py --lef $(NETLIST_PIN_LEFS)

netlist-clamps: $(NETLISTS)
	@$(netlist_banner)
	@mkdir -p $(NETLIST_CLAMPS)
	@status=0; $(CLAMP_CHECK) --top tests/fixtures/clamp_good_top.v --tile tests/fixtures/clamp_tile.v \
	  > $(NETLIST_CLAMPS)/fixture_good.log || status=$$?; \
	  $(call netlist_verdict,$(NETLIST_CLAMPS)/fixture_good.log,PASS 12 nets from VDD_SW$(comma) each into one clamp and nothing else,fixture with every clamp)
	@status=0; $(CLAMP_CHECK) --top tests/fixtures/clamp_missing_top.v --tile tests/fixtures/clamp_tile.v \
	  > $(NETLIST_CLAMPS)/fixture_missing.log || status=$$?; \
	  $(call netlist_must_fail,$(NETLIST_CLAMPS)/fixture_missing.log,^FAIL net,fixture with one clamp missing)
	@status=0; $(CLAMP_CHECK) --top tests/fixtures/clamp_repeater_top.v --tile tests/fixtures/clamp_tile.v \
	  > $(NETLIST_CLAMPS)/fixture_repeater.log || status=$$?; \
	  $(call netlist_must_fail,$(NETLIST_CLAMPS)/fixture_repeater.log,^FAIL net,fixture with a repeater before a clamp)
	@status=0; $(CLAMP_CHECK) --top $(TOP_NETLIST) --tile $(TILE_NETLIST) > $(NETLIST_CLAMPS)/result.txt || status=$$?; \
	  cat $(NETLIST_CLAMPS)/result.txt; exit $$status


# ============================================================================
# SLVT share
# ============================================================================
NETLIST_SLVT           := $(NETLIST_DIR)/slvt

netlist-slvt: $(NETLISTS)
	@$(netlist_banner)
	@mkdir -p $(NETLIST_SLVT)
	@status=0; $(PYTHON) scripts/count_slvt.py --top tests/fixtures/clamp_good_top.v --tile tests/fixtures/slvt_tile.v \
	  > $(NETLIST_SLVT)/fixture.log || status=$$?; \
	  $(call netlist_must_fail,$(NETLIST_SLVT)/fixture.log,^FAIL SLVT,fixture tile with a third of its cells SLVT)
	@status=0; $(PYTHON) scripts/count_slvt.py --top $(TOP_NETLIST) --tile $(TILE_NETLIST) \
	  > $(NETLIST_SLVT)/result.txt || status=$$?; cat $(NETLIST_SLVT)/result.txt; exit $$status

# ============================================================================
# Off-on cycle in four states
# ============================================================================
# The top runs with eight instances of the tile netlist under the vector
# player, which checks every sample word against the model. The bench forces
# the state of tiles 4 to 7 unknown while the rail is off. It is first seen
# to fail on a copy of the top whose scan clamp of tile 7 is held open.
NETLIST_OFFON          := $(NETLIST_DIR)/offon
NETLIST_OPEN_CLAMP     := \g_scan_clamp[3].u_clamp.g_bit[0].u_and
NETLIST_OFFON_FILES     = tb/fakeram_256x128.sv tb/txs_regulator.sv tb/txs_tb.sv tests/netlist/txs_offon_tb.sv
NETLIST_OFFON_ARGS      = +test=netlist_offon +period_ns=$(BENCH_PERIOD)

netlist-offon: $(NETLISTS) $(NETLIST_MODELS)
	@$(netlist_banner)
	@mkdir -p $(NETLIST_OFFON)
	@$(call netlist_run,$(PYTHON) scripts/netlist_bench.py state --top $(TOP_NETLIST) --tile $(TILE_NETLIST) \
	  --lef $(NETLIST_PIN_LEFS) --scope u_player.dut --output $(NETLIST_OFFON)/txs_netlist_state.svh, \
	  $(NETLIST_OFFON)/state.log)
	@$(call netlist_run,$(PYTHON) scripts/netlist_bench.py mutant $(TOP_NETLIST) $(NETLIST_OFFON)/top_open_clamp.v \
	  --tie '$(NETLIST_OPEN_CLAMP)/B=1',$(NETLIST_OFFON)/mutant.log)
	@$(call netlist_list,$(NETLIST_OFFON)/bad.f,$(TILE_NETLIST) $(NETLIST_OFFON)/top_open_clamp.v $(NETLIST_OFFON_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_OFFON)/bad.f,txs_offon_tb,$(NETLIST_OFFON),$(NETLIST_OFFON_ARGS)) \
	  > $(NETLIST_OFFON)/bad.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(NETLIST_OFFON)/bad.log,NETLIST FAIL scan_out unknown,top with a clamp held open)
	@$(call netlist_list,$(NETLIST_OFFON)/files.f,$(NETLISTS) $(NETLIST_OFFON_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_OFFON)/files.f,txs_offon_tb,$(NETLIST_OFFON),$(NETLIST_OFFON_ARGS)) \
	  > $(NETLIST_OFFON)/run.log 2>&1 || status=$$?; \
	  grep -h "^run \|^rail off\|^checks" $(NETLIST_OFFON)/run.log; \
	  $(call netlist_verdict,$(NETLIST_OFFON)/run.log,NETLIST PASS,off-on cycle$(comma) bit-exact after the resume)

# ============================================================================
# Outputs known after reset
# ============================================================================
# Seen to fail on a copy of the top whose management reset synchronizer
# never takes the reset in.
NETLIST_RESET          := $(NETLIST_DIR)/reset_x
NETLIST_RESET_SYNC     := \u_mgmt_reset_sync.u_sync.stage1$$_DFF_P_
NETLIST_RESET_FILES     = tb/fakeram_256x128.sv tb/txs_regulator.sv tests/netlist/txs_reset_x_tb.sv

netlist-reset-x: $(NETLISTS) $(NETLIST_MODELS)
	@$(netlist_banner)
	@mkdir -p $(NETLIST_RESET)
	@$(call netlist_run,$(PYTHON) scripts/netlist_bench.py mutant $(TOP_NETLIST) $(NETLIST_RESET)/top_no_reset.v \
	  --tie '$(NETLIST_RESET_SYNC)/D=1',$(NETLIST_RESET)/mutant.log)
	@$(call netlist_list,$(NETLIST_RESET)/bad.f,$(TILE_NETLIST) $(NETLIST_RESET)/top_no_reset.v $(NETLIST_RESET_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_RESET)/bad.f,txs_reset_x_tb,$(NETLIST_RESET),+period_ns=$(BENCH_PERIOD)) \
	  > $(NETLIST_RESET)/bad.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(NETLIST_RESET)/bad.log,RESET X FAIL,top without its management reset)
	@$(call netlist_list,$(NETLIST_RESET)/files.f,$(NETLISTS) $(NETLIST_RESET_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_RESET)/files.f,txs_reset_x_tb,$(NETLIST_RESET),+period_ns=$(BENCH_PERIOD)) \
	  > $(NETLIST_RESET)/run.log 2>&1 || status=$$?; \
	  $(call netlist_verdict,$(NETLIST_RESET)/run.log,RESET X PASS,control outputs known after reset)

# ============================================================================
# Memory BIST
# ============================================================================
# The SRAM model of tests/netlist takes stuck bits from the faults file of a
# run. The fault run's vectors are first seen to fail on SRAMs without faults.
NETLIST_BIST           := $(NETLIST_DIR)/bist
NETLIST_BIST_FILES      = tests/netlist/fakeram_256x128_faults.sv tb/txs_regulator.sv tb/txs_tb.sv
NETLIST_FAULTS         := +sram_faults=tests/cases/netlist_bist_fault.faults.hex

netlist-bist: $(NETLISTS) $(NETLIST_MODELS)
	@$(netlist_banner)
	@mkdir -p $(NETLIST_BIST)
	@$(call netlist_list,$(NETLIST_BIST)/files.f,$(NETLISTS) $(NETLIST_BIST_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_BIST)/files.f,txs_tb,$(NETLIST_BIST),+test=netlist_bist_fault \
	  +period_ns=$(BENCH_PERIOD)) > $(NETLIST_BIST)/no_faults.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(NETLIST_BIST)/no_faults.log,BENCH FAIL,fault run on SRAMs without faults)
	@status=0; $(call netlist_sim,$(NETLIST_BIST)/files.f,txs_tb,$(NETLIST_BIST),+test=bist +period_ns=$(BENCH_PERIOD)) \
	  > $(NETLIST_BIST)/bist.log 2>&1 || status=$$?; \
	  $(call netlist_verdict,$(NETLIST_BIST)/bist.log,BENCH PASS,BIST of fault-free SRAMs)
	@status=0; $(call netlist_sim,$(NETLIST_BIST)/files.f,txs_tb,$(NETLIST_BIST),+test=netlist_bist_fault \
	  $(NETLIST_FAULTS) +period_ns=$(BENCH_PERIOD)) > $(NETLIST_BIST)/faults.log 2>&1 || status=$$?; \
	  grep -h "stuck bits" $(NETLIST_BIST)/faults.log; \
	  $(call netlist_verdict,$(NETLIST_BIST)/faults.log,BENCH PASS,BIST with stuck bits$(comma) results as the model predicts)

# ============================================================================
# Scan shift
# ============================================================================
# Chain lengths and inversions are traced from the netlists. The top is first
# seen to fail on a copy whose clock gate of tiles 4 to 7 ignores scan_en.
NETLIST_SCAN           := $(NETLIST_DIR)/scan
NETLIST_UPPER_GATE     := \u_upper_clock_gate.u_icg
NETLIST_SCAN_TOP_FILES  = tb/fakeram_256x128.sv tests/netlist/txs_top_scan_tb.sv
NETLIST_SCAN_TILE_FILES = tests/netlist/txs_tile_scan_tb.sv

netlist-scan: $(NETLISTS) $(NETLIST_MODELS)
	@$(netlist_banner)
	@mkdir -p $(NETLIST_SCAN)
	@$(call netlist_run,$(PYTHON) scripts/netlist_bench.py chains --top $(TOP_NETLIST) --tile $(TILE_NETLIST) \
	  --lef $(NETLIST_PIN_LEFS) --output $(NETLIST_SCAN)/txs_scan_chains.svh,$(NETLIST_SCAN)/chains.log)
	@$(call netlist_run,$(PYTHON) scripts/netlist_bench.py mutant $(TOP_NETLIST) $(NETLIST_SCAN)/top_gated.v \
	  --tie '$(NETLIST_UPPER_GATE)/SE=0',$(NETLIST_SCAN)/mutant.log)
	@$(call netlist_list,$(NETLIST_SCAN)/bad.f,$(TILE_NETLIST) $(NETLIST_SCAN)/top_gated.v $(NETLIST_SCAN_TOP_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_SCAN)/bad.f,txs_top_scan_tb,$(NETLIST_SCAN),) \
	  > $(NETLIST_SCAN)/bad.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(NETLIST_SCAN)/bad.log,SCAN FAIL,top with the clock gate of tiles 4 to 7 shut in shift)
	@$(call netlist_list,$(NETLIST_SCAN)/tile.f,$(TILE_NETLIST) $(NETLIST_SCAN_TILE_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_SCAN)/tile.f,txs_tile_scan_tb,$(NETLIST_SCAN),) \
	  > $(NETLIST_SCAN)/tile.log 2>&1 || status=$$?; \
	  grep -h "^chain" $(NETLIST_SCAN)/tile.log; \
	  $(call netlist_verdict,$(NETLIST_SCAN)/tile.log,SCAN PASS,flush through the 4 chains of the tile)
	@$(call netlist_list,$(NETLIST_SCAN)/top.f,$(NETLISTS) $(NETLIST_SCAN_TOP_FILES))
	@status=0; $(call netlist_sim,$(NETLIST_SCAN)/top.f,txs_top_scan_tb,$(NETLIST_SCAN),) \
	  > $(NETLIST_SCAN)/top.log 2>&1 || status=$$?; \
	  grep -h "^chain" $(NETLIST_SCAN)/top.log; \
	  $(call netlist_verdict,$(NETLIST_SCAN)/top.log,SCAN PASS,flush through the 12 chains of the top)

# ============================================================================
# Flat timing
# ============================================================================
# Sign-off writes each level's netlist and parasitics, whose names agree, so
# both come from its output folders. Every mode is timed at the slow and the
# fast corner, each corner in a session of its own.
NETLIST_TIMING         := $(NETLIST_DIR)/timing
FLAT_TOP_SIGNOFF       ?= $(BUILD)/signoff/txs_top
FLAT_TILE_SIGNOFF      ?= $(BUILD)/signoff/txs_tile
FLAT_CORNERS           := SS FF
FLAT_SRAM_LIB          := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
FLAT_MODES             := func=constraints/txs_top_func.sdc \
                          func_sw_off=constraints/txs_top_func.sdc,constraints/txs_top_func_sw_off.sdc \
                          shift=constraints/txs_top_shift.sdc

# The flat run is first seen to fail with a setup uncertainty that no layout meets
FLAT_BAD_MODES         := func=constraints/txs_top_func.sdc,tests/fixtures/flat_timing_uncertainty.sdc
flat_timing             = FLAT_CORNER=$(1) FLAT_LIBS='$(call corner_libs,$(1),R L SL) $(FLAT_SRAM_LIB)' FLAT_MODES='$(2)' \
                          FLAT_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v \
                          FLAT_TILE_NETLIST=$(FLAT_TILE_SIGNOFF)/layout/final.v \
                          FLAT_TOP_PARASITICS=$(FLAT_TOP_SIGNOFF)/parasitics \
                          FLAT_TILE_PARASITICS=$(FLAT_TILE_SIGNOFF)/parasitics \
                          FLAT_REPORT=$(NETLIST_TIMING)/$(3).txt $(NETLIST_PNR) scripts/flat_timing.tcl

netlist-timing:
	@echo "txs_tile: $(FLAT_TILE_SIGNOFF)/layout/final.v"
	@echo "txs_top:  $(FLAT_TOP_SIGNOFF)/layout/final.v"
	@mkdir -p $(NETLIST_TIMING)
	@status=0; $(call flat_timing,SS,$(FLAT_BAD_MODES),bad) > $(NETLIST_TIMING)/bad.log 2>&1 || status=$$?; \
	  if grep -q "cannot run" $(NETLIST_TIMING)/bad.log; then grep -h "^FAIL" $(NETLIST_TIMING)/bad.log; exit 1; fi; \
	  $(call netlist_must_fail,$(NETLIST_TIMING)/bad.log,negative slack,setup uncertainty of 100 ps)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_timing,$(corner),$(FLAT_MODES),$(corner)) > $(NETLIST_TIMING)/$(corner).log 2>&1 || failed=1; \
	  grep -h "^Mode \|^func\|^shift\|^PASS\|^FAIL" $(NETLIST_TIMING)/$(corner).log;) \
	exit $$failed
