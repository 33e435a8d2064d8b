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

# ============================================================================
# Bench at the other grade's period
# ============================================================================
# Sign-off runs the benches at the clock list's period with tests/cases.
# Release 3.0's grade, 740.7 ps, is run here on the current RTL with vectors
# that the generator writes for that period into the build, since 3.0's own
# are those of its commit. The tile bench reads tests/cases alone, which the
# generator keeps valid at either period.
GRADE_PERIOD      := 0.7407
GRADE_DIR         := $(BENCH_DIR)/grade
GRADE_CASES       := $(GRADE_DIR)/cases_740p7ps
GRADE_PLACEMENTS  := $(GRADE_CASES)/placements.txt
GRADE_PROGRAM     := $(GRADE_DIR)/top/txs_tb
GRADE_TILE        := $(GRADE_DIR)/tile/txs_tile_tb
GRADE_TILE_RTL    := $(shell $(PYTHON) scripts/design_files.py designs/txs_tile.json)
GRADE_TILE_RUNS   := tile_taps
GRADE_FIGURES     := --min gbaud_per_dimension=16.2 --equal latency_cycles=10 --equal wake_cycles=256
GRADE_VERILATOR   := verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
                     --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench-grade vectors-grade grade-cases

# Every run of the grade, with the reset records that the probe reads
grade-cases: $(GRADE_PLACEMENTS)

$(GRADE_PLACEMENTS): tests/gen_vectors.py model/txs_model.py $(BENCH_DESIGN) $(wildcard tests/cases/tile_*.hex)
	@rm -rf $(GRADE_CASES)
	@mkdir -p $(GRADE_DIR)
	$(PYTHON) tests/gen_vectors.py --period-ns $(GRADE_PERIOD) --folder $(GRADE_CASES) \
	  --placements $(GRADE_PLACEMENTS).part > $(GRADE_DIR)/cases.log 2>&1 || { tail -n 20 $(GRADE_DIR)/cases.log; exit 1; }
	@mv $(GRADE_PLACEMENTS).part $(GRADE_PLACEMENTS)

$(GRADE_PROGRAM): $(BENCH_LIST) $(BENCH_RTL) $(BENCH_TB) $(GRADE_PLACEMENTS)
	@mkdir -p $(GRADE_DIR)/top
	$(GRADE_VERILATOR) --top-module txs_tb '+define+TXS_CASE_DIR="$(GRADE_CASES)/"' \
	  --Mdir $(GRADE_DIR)/top -o txs_tb -f $(BENCH_LIST) > $(GRADE_DIR)/top/build.log 2>&1 \
	  || { tail -n 30 $(GRADE_DIR)/top/build.log; exit 1; }

$(GRADE_TILE): $(GRADE_TILE_RTL) tb/txs_tile_tb.sv
	@mkdir -p $(GRADE_DIR)/tile
	$(GRADE_VERILATOR) --top-module txs_tile_tb --Mdir $(GRADE_DIR)/tile -o txs_tile_tb \
	  $(addprefix -v ,$(BENCH_CELLS)) $(GRADE_TILE_RTL) tb/txs_tile_tb.sv > $(GRADE_DIR)/tile/build.log 2>&1 \
	  || { tail -n 30 $(GRADE_DIR)/tile/build.log; exit 1; }

# Every run passes, and the figures hold at the grade's clock. The figure
# check is first seen to fail on a copy of the logs with the rate cut.
bench-grade: $(GRADE_PROGRAM) $(GRADE_TILE)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(GRADE_DIR)/top/$$run.log; \
	  $(GRADE_PROGRAM) +test=$$run +period_ns=$(GRADE_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	for run in $(GRADE_TILE_RUNS); do \
	  log=$(GRADE_DIR)/tile/$$run.log; \
	  $(GRADE_TILE) +test=$$run +period_ns=$(GRADE_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	exit $$failed
	@mkdir -p $(GRADE_DIR)/cut
	@for log in $(GRADE_DIR)/top/*.log; do \
	  sed 's/^FIGURE gbaud_per_dimension .*/FIGURE gbaud_per_dimension 16.1990/' $$log > $(GRADE_DIR)/cut/$$(basename $$log); \
	done
	@! $(PYTHON) scripts/check_bench_figures.py $(GRADE_FIGURES) $(GRADE_DIR)/cut/*.log > $(GRADE_DIR)/cut/check.log
	@grep -m 1 '^FAIL gbaud_per_dimension 16.199' $(GRADE_DIR)/cut/check.log | sed 's/^FAIL /rate cut, refused as it must be: /'
	$(PYTHON) scripts/check_bench_figures.py $(GRADE_FIGURES) $(GRADE_DIR)/top/*.log

# The generator stops at the clock list's period on a reset held for the 70
# words of 740.7 ps, on a mode sweep offset past its crossing, at a period
# whose sweep offsets were never derived and, at the other grade's period, on
# tile vectors that differ from the tile run. ci-model checks tests/cases;
# the grade's vectors are written by grade-cases.
GRADE_FAIL_DIR    := $(GRADE_DIR)/must_fail
GRADE_LATE_OFFSET := 40

vectors-grade: $(GRADE_PLACEMENTS)
	@mkdir -p $(GRADE_FAIL_DIR)
	@status=0; $(PYTHON) tests/gen_vectors.py --runs reset_both --reset-words 70 \
	  --folder $(GRADE_FAIL_DIR) > $(GRADE_FAIL_DIR)/short_reset.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(GRADE_FAIL_DIR)/short_reset.log,ScenarioError: reset shorter than 8 mgmt cycles,reset of 70 words)
	@status=0; $(PYTHON) tests/gen_vectors.py --runs reset_sweep \
	  --extra-offset mode_core=$(GRADE_LATE_OFFSET) --folder $(GRADE_FAIL_DIR) > $(GRADE_FAIL_DIR)/late_offset.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(GRADE_FAIL_DIR)/late_offset.log,aims at ON. CLAMP. RESET and may land in,mode offset $(GRADE_LATE_OFFSET))
	@status=0; $(PYTHON) tests/gen_vectors.py --period-ns 0.6667 --runs reset_sweep \
	  --folder $(GRADE_FAIL_DIR) > $(GRADE_FAIL_DIR)/underived.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(GRADE_FAIL_DIR)/underived.log,no sweep offsets at 666.7 ps,period without derived offsets)
	@mkdir -p $(GRADE_FAIL_DIR)/tile_cases
	@sed '3s/^./f/' tests/cases/tile_taps.stim.hex > $(GRADE_FAIL_DIR)/tile_cases/tile_taps.stim.hex
	@cp tests/cases/tile_taps.exp.hex $(GRADE_FAIL_DIR)/tile_cases/
	@status=0; $(PYTHON) tests/gen_vectors.py --period-ns $(GRADE_PERIOD) --runs tile_taps \
	  --tile-cases $(GRADE_FAIL_DIR)/tile_cases --folder $(GRADE_FAIL_DIR) > $(GRADE_FAIL_DIR)/tile.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(GRADE_FAIL_DIR)/tile.log,AssertionError: tile_taps: the tile run changes with the core period,tile vectors with one word changed)
	@grep -m 1 '^core period' $(GRADE_DIR)/cases.log

# ============================================================================
# Extra runs
# ============================================================================
# Runs past the main bench's twelve, which are sign-off's most for one bench:
# the same bench and SRAM model, built with tests/cases_extra as the vector
# folder. Sign-off runs them as the top's extra bench (signoff/txs_top.toml),
# and its faults check plants there the faults that only they catch; the runs
# are taken from the extra bench's entry. tests/gen_extra_vectors.py writes
# the vectors.
# The program's folder is named by the content of the sources and of this
# file, so that the program is built again when one of them changes, and a
# copy with other RTL never takes a program built from this one.
EXTRA_CASES       := tests/cases_extra
EXTRA_THREADS     := 4
EXTRA_KEY         := $(shell cat $(BENCH_RTL) $(BENCH_TB) tests/bench.mk | sha256sum | cut -c 1-16)
EXTRA_DIR         := $(BENCH_DIR)/extra
EXTRA_PROGRAM     := $(EXTRA_DIR)/$(EXTRA_KEY)/txs_tb
EXTRA_RUNS        := $(shell $(PYTHON) -c 'import sys, tomllib; \
                       print(*(entry.split("=", 1)[1] for bench in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] \
                               for entry in bench["plusargs"]))' signoff/txs_top.toml)
EXTRA_FAIL_DIR    := $(EXTRA_DIR)/must_fail

.PHONY: bench-extra vectors-extra

$(EXTRA_PROGRAM): | $(BENCH_LIST)
	@rm -rf $(@D) && mkdir -p $(@D)
	verilator --binary --timing -j $(EXTRA_THREADS) --timescale 1ns/1ps --top-module txs_tb \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style '+define+TXS_CASE_DIR="$(EXTRA_CASES)/"' \
	  --Mdir $(@D) -o txs_tb -f $(BENCH_LIST) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Every extra run passes at the clock list's period
bench-extra: $(EXTRA_PROGRAM)
	@test -n "$(EXTRA_RUNS)" || { echo "FAIL bench-extra: signoff/txs_top.toml names no extra run"; exit 1; }
	@failed=0; \
	for run in $(EXTRA_RUNS); do \
	  log=$(EXTRA_DIR)/$(EXTRA_KEY)/$$run.log; \
	  $(EXTRA_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	exit $$failed

# The committed vectors are the generator's. The comparison is first seen to
# fail on a copy of the folder with one record changed.
vectors-extra:
	@rm -rf $(EXTRA_FAIL_DIR) && mkdir -p $(EXTRA_FAIL_DIR)/cases
	@cp $(EXTRA_CASES)/*.hex $(EXTRA_FAIL_DIR)/cases/
	@sed -i '3s/^./f/' $(EXTRA_FAIL_DIR)/cases/bist_busy.stim.hex
	@status=0; $(PYTHON) tests/gen_extra_vectors.py --check --folder $(EXTRA_FAIL_DIR)/cases \
	  > $(EXTRA_FAIL_DIR)/changed.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(EXTRA_FAIL_DIR)/changed.log,differs from the generator: .*bist_busy.stim.hex,extra vectors with one record changed)
	$(PYTHON) tests/gen_extra_vectors.py --check
