# ============================================================================
# bench.mk
# Model, vectors and bench runs of the patched copy
# ============================================================================
# Needs eco/eco.mk for the patched copy and the fixed top, tests/bench.mk for
# the kit cells, runs and verdict, and tests/netlist.mk with
# tools/netlist_sim.mk for the netlist runs.

ECO_BENCH_DIR          := $(ECO_DIR)/bench
ECO_CASES              := $(ECO_SRC)/tests/cases
ECO_BENCH_TB           := $(addprefix $(ECO_SRC)/,tb/fakeram_256x128.sv tb/txs_regulator.sv tb/txs_tb.sv)

# Vector folder of the patched bench. The escaped quotes survive a file list
# of the simulator and of Verilator alike.
ECO_CASE_DEFINE        := +define+TXS_CASE_DIR=\"$(ECO_CASES)/\"

.PHONY: eco-model eco-vectors eco-bench eco-wake

ifneq ($(TOP_LEVEL),1)

eco-model eco-vectors eco-bench eco-wake:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

else

# ============================================================================
# Vectors
# ============================================================================
# The management sweep of the reload crossing, counted from WAKE as in
# release 1.2, lands inside the longer WAKE, and the generator must refuse it.
ECO_GENERATOR          := $(PYTHON) $(ECO_SRC)/tests/gen_vectors.py
ECO_VECTORS            := $(ECO_CASES)/generated

eco-vectors: $(ECO_VECTORS)

$(ECO_VECTORS): $(ECO_STAMP_DIR)/vectors.sha
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; $(ECO_GENERATOR) --sweep-anchor wake --runs reset_sweep --folder $(ECO_BENCH_DIR)/unanchored \
	  > $(ECO_BENCH_DIR)/unanchored.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(ECO_BENCH_DIR)/unanchored.log,may land in WAKE,sweep counted from WAKE)
	@echo "txs_top_eco: vectors into $(ECO_CASES)"
	@$(call eco_run,$(ECO_GENERATOR) --summary,vectors)
	@grep -h "clk cycles" $(ECO_LOG_DIR)/vectors.log
	@touch $@

$(ECO_STAMP_DIR)/vectors.sha: $(ECO_SRC)/patched FORCE
	@mkdir -p $(@D)
	@$(call eco_stamp,$(ECO_SRC)/tests/gen_vectors.py $(ECO_SRC)/model/txs_model.py,)

# ============================================================================
# Model tests
# ============================================================================
# The replay tests read the vectors, so they run after the generator.
eco-model: $(ECO_VECTORS)
	@echo "txs_top_eco: model tests in $(ECO_SRC)"
	@( cd $(ECO_SRC) && $(PYTHON) -m pytest tests/test_model.py -q -p no:cacheprovider ) > $(ECO_LOG_DIR)/model.log 2>&1 \
	  || { tail -n 30 $(ECO_LOG_DIR)/model.log; echo "model tests failed, see $(ECO_LOG_DIR)/model.log"; exit 1; }
	@tail -n 1 $(ECO_LOG_DIR)/model.log

# ============================================================================
# Bench runs in Verilator
# ============================================================================
ECO_BENCH_RTL           = $(shell $(PYTHON) scripts/design_files.py $(ECO_DESIGN))
ECO_BENCH_LIST         := $(ECO_BENCH_DIR)/files.f
ECO_BENCH_VERILATOR    := $(ECO_BENCH_DIR)/verilator
ECO_BENCH_PROGRAM      := $(ECO_BENCH_VERILATOR)/obj/txs_tb
ECO_BENCH_RUNS          = $(shell $(PYTHON) -c 'import json, sys; \
                            print(*(entry.split("=", 1)[1] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                            $(ECO_DESIGN))

# The sum of the processor times is what sign-off holds to 40 s.
ECO_BENCH_SECONDS      := 40

$(ECO_BENCH_LIST): $(ECO_STAMP_DIR)/bench.sha
	@printf -- '-v %s\n' $(BENCH_CELLS) > $@
	@printf '%s\n' '$(ECO_CASE_DEFINE)' $(ECO_BENCH_RTL) $(ECO_BENCH_TB) >> $@

$(ECO_STAMP_DIR)/bench.sha: $(ECO_SRC)/patched FORCE
	@mkdir -p $(@D) $(ECO_BENCH_DIR)
	@$(call eco_stamp,$(ECO_DESIGN) $(ECO_BENCH_RTL) $(ECO_BENCH_TB),BENCH_CELLS ECO_CASE_DEFINE)

$(ECO_BENCH_PROGRAM): $(ECO_BENCH_LIST)
	@mkdir -p $(ECO_BENCH_VERILATOR)
	@echo "txs_top_eco: Verilator build of the patched bench"
	@verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps --top-module txs_tb \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(ECO_BENCH_VERILATOR)/obj -o txs_tb -f $(ECO_BENCH_LIST) > $(ECO_BENCH_VERILATOR)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_BENCH_VERILATOR)/build.log; exit 1; }

# Each run from the project's root, as sign-off runs it, with its simulated
# time, wall time and processor time
eco-bench: $(ECO_BENCH_PROGRAM) $(ECO_VECTORS)
	@failed=0; total_ms=0; total_cpu=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH_VERILATOR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(ECO_BENCH_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  wall_ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total_ms=$$((total_ms + wall_ms)); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total_cpu=$$(echo "$$total_cpu + $${cpu:-0}" | bc); \
	  $(call bench_verdict,$$log); \
	  printf '  %s us simulated, %d.%03d s wall, %s s cpu\n' "$$(sed -n 's/^run .* at \([0-9.]*\) us$$/\1/p' $$log)" \
	    $$((wall_ms / 1000)) $$((wall_ms % 1000)) "$${cpu:-?}"; \
	  grep -h "^FIGURE wake_cycles" $$log | sed 's/^/  /' || true; \
	done; \
	printf 'all runs: %d.%03d s wall, %s s cpu, at most $(ECO_BENCH_SECONDS) s\n' \
	  $$((total_ms / 1000)) $$((total_ms % 1000)) $$total_cpu; \
	if [ $$(echo "$$total_cpu > $(ECO_BENCH_SECONDS)" | bc) -eq 1 ]; then \
	  echo "FAIL the runs take $$total_cpu s of processor time"; failed=1; \
	fi; \
	exit $$failed

# ============================================================================
# WAKE on the netlists
# ============================================================================
# The power run measures WAKE at the ports. It must stop on the release 1.2
# top, whose WAKE lasts 16 cycles, and pass on the fixed top.
ECO_WAKE_DIR           := $(ECO_BENCH_DIR)/wake
ECO_WAKE_ARGS           = +test=power +period_ns=$(BENCH_PERIOD)
eco_wake_list           = $(call netlist_list,$(1),$(TILE_NETLIST_DEFAULT) $(2) $(ECO_BENCH_TB)) \
                          && printf '%s\n' '$(ECO_CASE_DEFINE)' >> $(1)

eco-wake: $(TILE_NETLIST_DEFAULT) $(TOP_NETLIST_DEFAULT) $(ECO_DIR)/final.v $(NETLIST_MODELS) $(ECO_VECTORS)
	@mkdir -p $(ECO_WAKE_DIR)
	@echo "txs_tile: $(TILE_NETLIST_DEFAULT)"
	@echo "txs_top:  $(TOP_NETLIST_DEFAULT) (release 1.2), $(ECO_DIR)/final.v (fixed)"
	@$(call eco_wake_list,$(ECO_WAKE_DIR)/release_1_2.f,$(TOP_NETLIST_DEFAULT))
	@status=0; $(call netlist_sim,$(ECO_WAKE_DIR)/release_1_2.f,txs_tb,$(ECO_WAKE_DIR),$(ECO_WAKE_ARGS)) \
	  > $(ECO_WAKE_DIR)/release_1_2.log 2>&1 || status=$$?; \
	  grep -h "^FIGURE wake_cycles" $(ECO_WAKE_DIR)/release_1_2.log; \
	  $(call netlist_must_fail,$(ECO_WAKE_DIR)/release_1_2.log,BENCH FAIL WAKE_LENGTH,release 1.2 top)
	@$(call eco_wake_list,$(ECO_WAKE_DIR)/fixed.f,$(ECO_DIR)/final.v)
	@status=0; $(call netlist_sim,$(ECO_WAKE_DIR)/fixed.f,txs_tb,$(ECO_WAKE_DIR),$(ECO_WAKE_ARGS)) \
	  > $(ECO_WAKE_DIR)/fixed.log 2>&1 || status=$$?; \
	  grep -h "^FIGURE wake_cycles\|^run " $(ECO_WAKE_DIR)/fixed.log; \
	  $(call netlist_verdict,$(ECO_WAKE_DIR)/fixed.log,BENCH PASS,fixed top$(comma) WAKE as the model gives it)

endif
