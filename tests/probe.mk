# ============================================================================
# probe.mk
# Crossing flops at each reset of the sweep run
# ============================================================================
# Needs tests/bench.mk for the file list, the period and the verdict.

PROBE_CASES       ?= tests/cases
PROBE_PERIOD      ?= $(BENCH_PERIOD)
PROBE_THREADS     := 4
PROBE_RUN         := reset_sweep
PROBE_SOURCE      := tests/probe/txs_sweep_probe.sv
PROBE_DIR         := build/probe/$(subst /,_,$(patsubst %/,%,$(PROBE_CASES)))
PROBE_LIST        := $(PROBE_DIR)/files.f
PROBE_PROGRAM     := $(PROBE_DIR)/obj/txs_tb
PROBE_LOG         := $(PROBE_DIR)/$(PROBE_RUN)_$(PROBE_PERIOD).log

.PHONY: probe probe-build probe-sweep probe-test probe-program

# ============================================================================
# Build
# ============================================================================
# The bench's list with the probe bound into txs_tb and the case folder
# as its define. The escaped quotes keep the string through the list reader.
$(PROBE_LIST): $(BENCH_LIST) $(PROBE_SOURCE) tests/probe.mk
	@test -f $(PROBE_CASES)/$(PROBE_RUN).stim.hex || { echo "FAIL $(PROBE_RUN): no $(PROBE_CASES)/$(PROBE_RUN).stim.hex"; exit 1; }
	@mkdir -p $(@D)
	@cat $(BENCH_LIST) > $@
	@echo $(PROBE_SOURCE) >> $@
	@printf '+define+TXS_CASE_DIR=\\"%s/\\"\n' $(patsubst %/,%,$(PROBE_CASES)) >> $@

probe-build: $(PROBE_PROGRAM)

# Verilator leaves the program untouched when its inputs are unchanged, so
# the program is touched to keep make from building it again.
$(PROBE_PROGRAM): $(PROBE_LIST) $(BENCH_RTL) $(BENCH_TB) $(PROBE_SOURCE)
	verilator --binary --timing -j $(PROBE_THREADS) --timescale 1ns/1ps --top-module txs_tb \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(PROBE_DIR)/obj -o txs_tb -f $(PROBE_LIST) > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(PROBE_DIR)/build.log; exit 1; }
	@touch $@

# ============================================================================
# Run
# ============================================================================
probe: $(PROBE_PROGRAM)
	@test -f $(PROBE_CASES)/$(PROBE_RUN).stim.hex || { echo "FAIL $(PROBE_RUN): no $(PROBE_CASES)/$(PROBE_RUN).stim.hex"; exit 1; }
	@failed=0; run=$(PROBE_RUN); \
	$(PROBE_PROGRAM) +test=$(PROBE_RUN) +period_ns=$(PROBE_PERIOD) > $(PROBE_LOG) 2>&1; status=$$?; \
	$(call bench_verdict,$(PROBE_LOG)); \
	echo "log $(PROBE_LOG)"; \
	exit $$failed

# Offsets and combinations of each sweep, from the generator's placements
probe-sweep: probe
	@test -n "$(PROBE_PLACEMENTS)" || { echo "FAIL probe-sweep: PROBE_PLACEMENTS names no placements file"; exit 1; }
	$(PYTHON) tests/sweep_probe.py $(PROBE_LOG) $(PROBE_PLACEMENTS) --json $(PROBE_LOG:.log=.json) \
	  $(if $(PROBE_REQUIRE),--require $(PROBE_REQUIRE))

probe-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_sweep_probe.py

# Path of the probe program, for scripts that run it themselves
probe-program:
	@echo $(PROBE_PROGRAM)

# ============================================================================
# Combinations at both periods
# ============================================================================
# The sweeps of tests/cases, probed at the clock list's period, and those of
# the other grade, probed at its own. Every combination hit at the clock
# list's period must be hit again at the grade's. The placements come from
# the generator, whose vectors must be the committed ones.
PROBE_CHECK_DIR   := build/probe/check
PROBE_REFERENCE   := build/probe/tests_cases/$(PROBE_RUN)_$(BENCH_PERIOD).json

.PHONY: probe-check

probe-check: $(GRADE_PLACEMENTS)
	@mkdir -p $(PROBE_CHECK_DIR)/reference
	$(PYTHON) tests/gen_vectors.py --runs $(PROBE_RUN) --folder $(PROBE_CHECK_DIR)/reference \
	  --placements $(PROBE_CHECK_DIR)/reference/placements.txt
	cmp $(PROBE_CHECK_DIR)/reference/$(PROBE_RUN).stim.hex tests/cases/$(PROBE_RUN).stim.hex
	$(MAKE) probe-sweep PROBE_CASES=tests/cases PROBE_PLACEMENTS=$(PROBE_CHECK_DIR)/reference/placements.txt \
	  > $(PROBE_CHECK_DIR)/reference.log
	$(MAKE) probe-sweep PROBE_CASES=$(GRADE_CASES) PROBE_PERIOD=$(GRADE_PERIOD) \
	  PROBE_PLACEMENTS=$(GRADE_PLACEMENTS) PROBE_REQUIRE=$(PROBE_REFERENCE) \
	  > $(PROBE_CHECK_DIR)/grade.log
	@grep -h "placements, .* combinations" $(PROBE_CHECK_DIR)/reference.log | sed 's/^/$(BENCH_PERIOD) ns: /'
	@grep -h "placements, .* combinations" $(PROBE_CHECK_DIR)/grade.log | sed 's/^/$(GRADE_PERIOD) ns: /'
