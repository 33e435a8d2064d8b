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
