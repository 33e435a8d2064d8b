# ============================================================================
# signoff.mk
# Whole sign-off of the tile and the fixed top
# ============================================================================
# Needs tests/ci.mk for the sign-off command and eco/eco.mk for the fix.

SIGNOFF_OUT            := $(BUILD)/signoff
SIGNOFF_LOG_DIR        := $(SIGNOFF_OUT)/logs
SIGNOFF_VERDICTS       := $(SIGNOFF_LOG_DIR)/verdicts.txt
SIGNOFF_JOBS           := 4
SIGNOFF_FLAGS          :=
# SIGNOFF_FLAGS=--record renews the rows of txs_tile and txs_top_eco in
# runs/signoff.csv, and RELEASE_RECORD=1 writes the release 1.3 hashes in
# place of their check.
#
# The netlist checks, equivalence, spare check and flat timing of the top run
# on the fixed top among the eco checks.
SIGNOFF_OWN_CHECKS     := tile-equiv tile-spare-check slack-check top-check top-sources eco-checks eco-wake \
                          eco-offon-settle \
                          $(if $(RELEASE_RECORD),release-record-1-3,release-check-1-3)

# Steps run through this name, not through MAKE, so that "make -n signoff"
# lists them without starting the long runs.
SIGNOFF_MAKE            = $(MAKE) --no-print-directory

.PHONY: signoff signoff-build release-check release-check-1-3 release-record-1-3

# ============================================================================
# Steps
# ============================================================================
# Every step after the build runs even when one before it fails, so that all
# results are written. A sign-off run's verdict is its last SIGNOFF line, and
# OPEN counts as passed, as its exit status says. A run without that line has
# failed.
# $(1) step, $(2) command, $(3) "run" for a sign-off run
signoff_step            = echo "$(1): log in $(SIGNOFF_LOG_DIR)/$(1).log"; \
                          ( $(2) ) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; status=$$?; \
                          verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_LOG_DIR)/$(1).log | tail -n 1 | cut -d ' ' -f 1-2); \
                          if [ "$(3)" = run ] && [ -z "$$verdict" ]; then verdict="no verdict"; [ $$status -ne 0 ] || status=1; fi; \
                          if [ -z "$$verdict" ]; then verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); fi; \
                          [ $$status -eq 0 ] || grep -h -m 20 "^FAIL\|^ *fail " $(SIGNOFF_LOG_DIR)/$(1).log \
                            || tail -n 5 $(SIGNOFF_LOG_DIR)/$(1).log; \
                          printf '%-16s %-14s exit %s\n' "$(1)" "$$verdict" $$status | tee -a $(SIGNOFF_VERDICTS)

define own_check
@$(call signoff_step,$(1),$(SIGNOFF_MAKE) $(1))

endef

# make eco builds both levels, checks the base against the release 1.2
# record and runs the fix on it. A failure there stops the target ahead of
# every check.
signoff-build:
	$(SIGNOFF_MAKE) eco

# The base top has no run of its own. Its rebuild is byte-equal to the
# signed-off release 1.2, as the release check has just shown.
signoff: signoff-build
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f $(SIGNOFF_VERDICTS)
	@$(call signoff_step,txs_tile,$(SIGNOFF) run signoff/txs_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/txs_tile -j $(SIGNOFF_JOBS),run)
	@$(call signoff_step,txs_top_eco,$(SIGNOFF) run signoff/txs_top_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/txs_top_eco -j $(SIGNOFF_JOBS),run)
	$(foreach check,$(SIGNOFF_OWN_CHECKS),$(call own_check,$(check)))
	@echo "sign-off steps:"; cat $(SIGNOFF_VERDICTS)
	@failed=$$(grep -v " exit 0$$" $(SIGNOFF_VERDICTS) | cut -d ' ' -f 1 | tr '\n' ' '); \
	  if [ -n "$$failed" ]; then echo "signoff: failed steps: $$failed"; exit 1; fi; \
	  echo "signoff: no step failed"

# ============================================================================
# Release records
# ============================================================================
# A record holds sha256sum's lines for the synthesized netlists, final DEFs,
# databases and GDS of a release, with paths in the build folder. Release
# 1.2 is both levels from RTL, and 1.3 is its tile with the fixed top. The
# 1.2 record is never rewritten, because every fix must start from a rebuild
# that equals it byte for byte.
RELEASE_1_2_SUMS       := runs/release_1_2.sha256
RELEASE_1_2_FILES      := $(foreach level,txs_tile txs_top,$(addprefix $(level)/,synth.v final.def final.odb final.gds))
RELEASE_1_3_SUMS       := runs/release_1_3.sha256
RELEASE_1_3_FILES      := $(addprefix txs_tile/,synth.v final.def final.odb final.gds) \
                          $(addprefix txs_top_eco/,synth/synth.v final.def final.odb final.gds)

# Each check is first seen to fail on a copy of its record with one hash
# changed, and fails where there is no record.
# $(1) record, $(2) files, $(3) folder of the check
define release_check
	@test -s $(1) || { echo "FAIL no release record $(1)"; exit 1; }
	@test $$(wc -l < $(1)) -eq $(words $(2)) || { echo "FAIL $(1) does not list the $(words $(2)) release files"; exit 1; }
	@mkdir -p $(3)
	@head -n 1 $(1) | awk '{ print (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) "  " $$2 }' \
	  > $(3)/changed.sha256
	@cd $(BUILD) && ! sha256sum --strict -c $(abspath $(3))/changed.sha256 > $(abspath $(3))/changed.log 2>&1
	@grep ": FAILED$$" $(3)/changed.log | sed 's/^/changed hash, as it must: /'
	@cd $(BUILD) && sha256sum --strict -c $(abspath $(1))
endef

release-check:
	$(call release_check,$(RELEASE_1_2_SUMS),$(RELEASE_1_2_FILES),$(SIGNOFF_OUT)/release_1_2)

release-check-1-3:
	$(call release_check,$(RELEASE_1_3_SUMS),$(RELEASE_1_3_FILES),$(SIGNOFF_OUT)/release_1_3)

release-record-1-3:
	@cd $(BUILD) && sha256sum $(RELEASE_1_3_FILES) > $(abspath $(RELEASE_1_3_SUMS))
	@echo "release record: $(RELEASE_1_3_SUMS) written for $(words $(RELEASE_1_3_FILES)) files, not compared in this run"
