# ============================================================================
# ci.mk
# Checks run on every landing
# ============================================================================

CI_DIR           := $(BUILD)/ci
CI_JOBS          := 4
SIGNOFF          := signoff

.PHONY: ci ci-model ci-function ci-flow ci-early ci-equiv

ci: ci-model ci-function ci-flow ci-early ci-equiv
	@echo "ci: every check passed"

# Reference model and the committed vectors
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py
	$(PYTHON) tests/gen_vectors.py --check

# Sources, bench and mutants of each level
ci-function:
	$(SIGNOFF) run signoff/txs_tile.toml --only lock,design,bench,mutants --out $(CI_DIR)/txs_tile.function -j $(CI_JOBS)
	$(SIGNOFF) run signoff/txs_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/txs_top.function -j $(CI_JOBS)

# Both levels at full size, as far as the flow goes, with the floorplan check
ci-flow:
	$(MAKE) tile top

# Constraints and taps of the placed layouts
ci-early: ci-flow
	$(SIGNOFF) run signoff/txs_tile.toml --early $(BUILD)/txs_tile/place.def -j $(CI_JOBS)
	$(SIGNOFF) run signoff/txs_top.toml --early $(BUILD)/txs_top/place.def -j $(CI_JOBS)

ci-equiv: ci-flow
	$(MAKE) equiv
