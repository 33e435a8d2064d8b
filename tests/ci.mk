# ============================================================================
# ci.mk
# Checks run on every landing
# ============================================================================

CI_DIR           := $(BUILD)/ci
CI_JOBS          := 4
SIGNOFF          := signoff

.PHONY: ci ci-model ci-function ci-function-grade ci-function-extra ci-faults ci-flow ci-slack ci-early ci-equiv \
        ci-spares slack-check

ci: ci-model ci-function ci-faults ci-flow ci-slack ci-early ci-equiv ci-spares
	@echo "ci: every check passed"

# Reference model, the committed vectors, the generator's refusals and the
# vectors of release 3.0's grade, the extra runs' vectors, and the probe's
# analysis
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_sweep_probe.py
	$(PYTHON) tests/gen_vectors.py --check
	$(MAKE) vectors-grade
	$(MAKE) vectors-extra

# Sources, bench, coverage and mutants of each level, and the benches and
# the sweep probe at release 3.0's grade of 740.7 ps. The runs need no layout and
# go side by side, so that CI stays near half an hour. CI_FUNCTION_JOBS=1
# runs them one after another on a machine with too few cores for all.
CI_FUNCTION_RUNS := txs_tile txs_top
CI_FUNCTION_JOBS := $(words $(CI_FUNCTION_RUNS) grade extra)

ci-function:
	$(MAKE) -j $(CI_FUNCTION_JOBS) --output-sync=target $(addprefix ci-function-,$(CI_FUNCTION_RUNS)) \
	  ci-function-grade ci-function-extra

ci-function-grade:
	$(MAKE) bench-grade
	$(MAKE) probe-check

# The top's extra runs, which sign-off's coverage and mutants also take
ci-function-extra:
	$(MAKE) bench-extra

$(addprefix ci-function-,$(CI_FUNCTION_RUNS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$*.function -j $(CI_JOBS)

# The top's faults, each planted in a copy of the project and its build and
# caught by a run of the extra bench. The check copies build/, so it runs
# alone, with no other job writing there.
ci-faults: ci-function
	$(SIGNOFF) run signoff/txs_top.toml --only faults --out $(CI_DIR)/txs_top.faults -j $(CI_JOBS)

# Both levels at full size to GDS, with the floorplan check. The detailed
# route of each level stops the build on a router or antenna violation or an
# unrouted net.
ci-flow:
	$(MAKE) tile top

ci-slack: ci-flow
	$(MAKE) slack-check

# Constraints and taps of both placed levels
ci-early: ci-flow
	$(SIGNOFF) run signoff/txs_tile.toml --early $(BUILD)/txs_tile/place.def -j $(CI_JOBS)
	$(SIGNOFF) run signoff/txs_top.toml --early $(BUILD)/txs_top/place.def -j $(CI_JOBS)

# Spare cells and revision ties of both levels
ci-spares: ci-flow
	$(MAKE) spare-check

# Last netlists of both levels
ci-equiv: ci-flow
	$(MAKE) equiv

# ============================================================================
# Slack of the routed levels
# ============================================================================
# The top's last timing is that of its detailed route, because its fill is
# placed ahead of routing. Negative slack fails unless signoff/pending lists
# it. The check is first seen to fail on copies with a negative figure in
# each format and no pending list.
SLACK_DIR        := $(CI_DIR)/slack
TILE_SLACK       := $(BUILD)/txs_tile/reports/final_summary.txt
TOP_SLACK        := $(BUILD)/txs_top/reports/route_summary.txt

slack-check:
	@mkdir -p $(SLACK_DIR)
	@sed 's/^\(Setup WNS at SS (ps) *\)[0-9.]*/\1-2.5/' $(TILE_SLACK) > $(SLACK_DIR)/tile_negative.txt
	@sed 's/^\(Hold WNS, TNS at FF (ps) *\)[0-9.]*/\1-4.0/' $(TOP_SLACK) > $(SLACK_DIR)/top_negative.txt
	@! $(PYTHON) scripts/check_slack.py --pending /dev/null txs_tile=$(SLACK_DIR)/tile_negative.txt \
	  txs_top=$(SLACK_DIR)/top_negative.txt > $(SLACK_DIR)/negative.log
	@grep "^FAIL txs_tile setup/SS\|^FAIL txs_top hold/FF" $(SLACK_DIR)/negative.log \
	  | sed 's/^FAIL /negative slack, as it must: /' > $(SLACK_DIR)/caught.txt
	@cat $(SLACK_DIR)/caught.txt && test $$(wc -l < $(SLACK_DIR)/caught.txt) -eq 2
	@$(PYTHON) scripts/check_slack.py txs_tile=$(TILE_SLACK) txs_top=$(TOP_SLACK)
