# ============================================================================
# bench.mk
# Testbench runs of txs_top in Verilator
# ============================================================================

PYTHON            ?= python3
BENCH_DIR         := build/bench
BENCH_DESIGN      := designs/txs_top.json
BENCH_THREADS     := 2

# ============================================================================
# Sources
# ============================================================================
# Kit cells that the RTL instantiates take the kit's own models here. The
# SRAM model stands in for the macro, as in sign-off.
BENCH_CELL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS       := $(BENCH_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     $(BENCH_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
BENCH_RTL         := $(shell $(PYTHON) scripts/design_files.py $(BENCH_DESIGN))
BENCH_TB          := tb/fakeram_256x128.sv tb/txs_regulator.sv tb/txs_tb.sv
BENCH_LIST        := $(BENCH_DIR)/files.f

# Runs and the clock period, as sign-off applies them
BENCH_RUNS        := $(shell $(PYTHON) -c 'import json, sys; \
                       print(*(entry.split("=", 1)[1] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                       $(BENCH_DESIGN))
BENCH_PERIOD      := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
                       $(BENCH_DESIGN))

$(BENCH_LIST): $(BENCH_DESIGN) tests/bench.mk
	@mkdir -p $(@D)
	@printf -- '-v %s\n' $(BENCH_CELLS) > $@
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) >> $@

# Verdict of one run: exit status 0, a BENCH PASS line and no BENCH FAIL
bench_verdict = if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then \
                  echo "PASS $$run"; \
                else \
                  echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL' $(1) || tail -n 1 $(1))"; failed=1; \
                fi

# ============================================================================
# Verilator
# ============================================================================
BENCH_VERILATOR   := $(BENCH_DIR)/verilator
BENCH_PROGRAM     := $(BENCH_VERILATOR)/obj/txs_tb

.PHONY: bench-verilator bench-verilator-build

bench-verilator-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_LIST) $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_VERILATOR)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps --top-module txs_tb \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BENCH_VERILATOR)/obj -o txs_tb -f $(BENCH_LIST) > $(BENCH_VERILATOR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_VERILATOR)/build.log; exit 1; }

bench-verilator: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_VERILATOR)/$$run.log; \
	  $(BENCH_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	exit $$failed

# ============================================================================
# Aim of the reset sweeps
# ============================================================================
# The generator asserts the sequencer state that each aimed reset meets. The
# management sweep of the reload crossing, counted from WAKE as before WAKE
# lasted 256 cycles, lands inside WAKE, so the generator must refuse it.
# Run from the project's root, where tests/netlist.mk is included.
VECTORS_AIM_DIR   := $(BENCH_DIR)/vectors_aim

.PHONY: vectors-aim

vectors-aim:
	@mkdir -p $(VECTORS_AIM_DIR)
	@status=0; $(PYTHON) tests/gen_vectors.py --sweep-anchor wake --runs reset_sweep --folder $(VECTORS_AIM_DIR) \
	  > $(VECTORS_AIM_DIR)/unanchored.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(VECTORS_AIM_DIR)/unanchored.log,may land in WAKE,sweep counted from WAKE)
	@$(PYTHON) tests/gen_vectors.py --check
