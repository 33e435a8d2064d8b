# ============================================================================
# signoff.mk
# Whole sign-off of both levels with the own checks
# ============================================================================
# Needs tests/ci.mk for the sign-off command.

SIGNOFF_OUT            := $(BUILD)/signoff
SIGNOFF_LOG_DIR        := $(SIGNOFF_OUT)/logs
SIGNOFF_VERDICTS       := $(SIGNOFF_LOG_DIR)/verdicts.txt
SIGNOFF_JOBS           := 4
SIGNOFF_FLAGS          :=
# SIGNOFF_FLAGS=--record renews the rows of both levels in runs/signoff.csv,
# and RELEASE_RECORD=1 writes the release hashes in place of their check.
SIGNOFF_OWN_CHECKS     := netlist-clamps netlist-slvt netlist-offon netlist-reset-x netlist-bist netlist-scan \
                          netlist-timing equiv slack-check top-check top-sources spare-check spare-slack vectors-aim \
                          vectors-grade bench-grade probe-check vectors-extra bench-extra \
                          $(if $(RELEASE_RECORD),release-record,release-check)

# Steps run through this name, not through MAKE, so that "make -n signoff"
# lists them without starting the long runs.
SIGNOFF_MAKE            = $(MAKE) --no-print-directory

.PHONY: signoff signoff-build release-check release-record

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

# Both levels from RTL to GDS. A failed build stops the target ahead of every
# check.
signoff-build:
	$(SIGNOFF_MAKE) tile top

signoff: signoff-build
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f $(SIGNOFF_VERDICTS)
	@$(call signoff_step,txs_tile,$(SIGNOFF) run signoff/txs_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/txs_tile -j $(SIGNOFF_JOBS),run)
	@$(call signoff_step,txs_top,$(SIGNOFF) run signoff/txs_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/txs_top -j $(SIGNOFF_JOBS),run)
	$(foreach check,$(SIGNOFF_OWN_CHECKS),$(call own_check,$(check)))
	@echo "sign-off steps:"; cat $(SIGNOFF_VERDICTS)
	@failed=$$(grep -v " exit 0$$" $(SIGNOFF_VERDICTS) | cut -d ' ' -f 1 | tr '\n' ' '); \
	  if [ -n "$$failed" ]; then echo "signoff: failed steps: $$failed"; exit 1; fi; \
	  echo "signoff: no step failed"

# ============================================================================
# Release record
# ============================================================================
# A record holds sha256sum's lines for the synthesized netlists, final DEFs,
# databases and GDS of both levels, with paths in the build folder. The
# records of earlier releases stay in runs/ as they were written; those
# releases are rebuilt from their own commits.
RELEASE_SUMS           := runs/release_4_0.sha256
RELEASE_FILES          := $(foreach level,txs_tile txs_top,$(addprefix $(level)/,synth.v final.def final.odb final.gds))
RELEASE_CHECK_DIR      := $(SIGNOFF_OUT)/release_4_0

# The check is first seen to fail on a copy of its record with one hash
# changed, and fails where there is no record.
release-check:
	@test -s $(RELEASE_SUMS) || { echo "FAIL no release record $(RELEASE_SUMS)"; exit 1; }
	@test $$(wc -l < $(RELEASE_SUMS)) -eq $(words $(RELEASE_FILES)) \
	  || { echo "FAIL $(RELEASE_SUMS) does not list the $(words $(RELEASE_FILES)) release files"; exit 1; }
	@mkdir -p $(RELEASE_CHECK_DIR)
	@head -n 1 $(RELEASE_SUMS) | awk '{ print (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) "  " $$2 }' \
	  > $(RELEASE_CHECK_DIR)/changed.sha256
	@cd $(BUILD) && ! sha256sum --strict -c $(abspath $(RELEASE_CHECK_DIR))/changed.sha256 \
	  > $(abspath $(RELEASE_CHECK_DIR))/changed.log 2>&1
	@grep ": FAILED$$" $(RELEASE_CHECK_DIR)/changed.log | sed 's/^/changed hash, as it must: /'
	@cd $(BUILD) && sha256sum --strict -c $(abspath $(RELEASE_SUMS))

release-record:
	@cd $(BUILD) && sha256sum $(RELEASE_FILES) > $(abspath $(RELEASE_SUMS))
	@echo "release record: $(RELEASE_SUMS) written for $(words $(RELEASE_FILES)) files, not compared in this run"
