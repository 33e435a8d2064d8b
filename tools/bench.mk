# ============================================================================
# bench.mk
# Testbench runs of txs_top in poppy
# ============================================================================
# Needs tests/bench.mk for the file list, the runs and the verdict.

BENCH_POPPY       := $(BENCH_DIR)/poppy

.PHONY: bench-poppy

bench-poppy: $(BENCH_LIST)
	@mkdir -p $(BENCH_POPPY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_POPPY)/$$run.log; \
	  poppy sim -f $(BENCH_LIST) --top txs_tb --timescale 1ns/1ps -nospecify \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_POPPY)/cache \
	    +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	exit $$failed

# The same runs at the other grade's period, with the folder of its vectors
# in the file list
GRADE_POPPY       := $(GRADE_DIR)/poppy
GRADE_POPPY_LIST  := $(GRADE_POPPY)/files.f

.PHONY: bench-grade-poppy

$(GRADE_POPPY_LIST): $(BENCH_LIST)
	@mkdir -p $(@D)
	@cat $(BENCH_LIST) > $@
	@printf '+define+TXS_CASE_DIR=\\"%s/\\"\n' $(GRADE_CASES) >> $@

bench-grade-poppy: $(GRADE_POPPY_LIST) $(GRADE_PLACEMENTS)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(GRADE_POPPY)/$$run.log; \
	  poppy sim -f $(GRADE_POPPY_LIST) --top txs_tb --timescale 1ns/1ps -nospecify \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(GRADE_POPPY)/cache \
	    +test=$$run +period_ns=$(GRADE_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	for run in $(GRADE_TILE_RUNS); do \
	  log=$(GRADE_POPPY)/tile/$$run.log; mkdir -p $(GRADE_POPPY)/tile; \
	  poppy sim $(addprefix -v ,$(BENCH_CELLS)) $(GRADE_TILE_RTL) tb/txs_tile_tb.sv --top txs_tile_tb \
	    --timescale 1ns/1ps -nospecify --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    --cache $(GRADE_POPPY)/tile/cache +test=$$run +period_ns=$(GRADE_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	exit $$failed
	$(PYTHON) scripts/check_bench_figures.py $(GRADE_FIGURES) $(GRADE_POPPY)/*.log

# CI runs the grade's benches in this simulator as well
ci-function-grade: bench-grade-poppy
