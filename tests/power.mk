# ============================================================================
# power.mk
# Power of each level by unit and by kind
# ============================================================================
# Needs tests/signoff.mk for the sign-off output folder, and tests/netlist.mk
# for the cell LEFs and the check of a failing run.

# A run folder is named after its sign-off configuration, and a top takes
# the tile run that stands beside it. POWER_BREAKDOWN_RUNS can point at the
# sign-off output of another build, such as a baseline.
POWER_BREAKDOWN_RUNS   ?= $(SIGNOFF_OUT)/txs_tile $(SIGNOFF_OUT)/txs_top
POWER_BREAKDOWN_DIR    := $(BUILD)/power_breakdown
POWER_BREAKDOWN_BAD    := $(POWER_BREAKDOWN_DIR)/doubled

power_breakdown         = $(PYTHON) scripts/power_breakdown.py $(1) --lef $(NETLIST_PIN_LEFS) \
                          --config signoff/$(notdir $(1)).toml \
                          $(if $(filter txs_tile,$(notdir $(1))),,--block txs_tile=$(dir $(1))txs_tile)

.PHONY: power-breakdown

# ============================================================================
# Breakdown
# ============================================================================
# The script is first seen to fail on a copy of the first run's instance
# table with the total of one instance doubled.
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@awk -F '\t' 'BEGIN { OFS = FS } NR > 1 && !done && $$6 > 0 { $$6 = 2 * $$6; done = 1 } { print }' \
	  $(firstword $(POWER_BREAKDOWN_RUNS))/power/instances.tsv > $(POWER_BREAKDOWN_BAD).tsv
	@status=0; $(call power_breakdown,$(firstword $(POWER_BREAKDOWN_RUNS))) --instances $(POWER_BREAKDOWN_BAD).tsv \
	  > $(POWER_BREAKDOWN_BAD).log || status=$$?; \
	  $(call netlist_must_fail,$(POWER_BREAKDOWN_BAD).log,is not internal + switching + leakage,instance table with one total doubled)
	@failed=0; \
	$(foreach run,$(POWER_BREAKDOWN_RUNS), \
	  echo; $(call power_breakdown,$(run)) --output $(run)/breakdown.txt || failed=1;) \
	exit $$failed
