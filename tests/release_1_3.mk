# ============================================================================
# release_1_3.mk
# Release 1.3 rebuilt from its commit, and its power baseline
# ============================================================================
# Needs tools/tools.mk for the tool versions, tests/ci.mk for the sign-off
# command, tests/netlist.mk for the check of a failing run, and
# tests/power.mk for the breakdown.

.PHONY: release-1-3 baseline-1-3

# ============================================================================
# Rebuild
# ============================================================================
# Release 1.3 is the tile of release 1.2 with the fixed top, built by make eco
# at its own commit in a folder of its own. That commit's release check is
# what makes the files trustworthy, not their dates. It runs on every call,
# and the build is redone from the commit only where the check fails, so a
# build equal to the record is kept. The stamp of commit and tool versions
# sets when the source is unpacked again.
RELEASE_1_3_COMMIT             := c755ed4
RELEASE_1_3_ROOT               := $(BUILD)/release_1_3
RELEASE_1_3_SOURCE             := $(RELEASE_1_3_ROOT)/source
RELEASE_1_3_BUILD              := $(RELEASE_1_3_ROOT)/build
RELEASE_1_3_STAMP              := $(RELEASE_1_3_ROOT)/inputs.sha
RELEASE_1_3_CHECKED            := $(RELEASE_1_3_ROOT)/release.sha
RELEASE_1_3_LOG                := $(RELEASE_1_3_ROOT)/rebuild.log
RELEASE_1_3_CHECK_LOG          := $(RELEASE_1_3_ROOT)/release_check.log
RELEASE_1_3_SUMS               := $(RELEASE_1_3_SOURCE)/runs/release_1_3.sha256

# The rebuild takes no setting of this make, so that nothing given here
# reaches the 1.3 flow.
# $(1) targets, $(2) log
release_1_3_make                = ( cd $(RELEASE_1_3_SOURCE) && env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory \
                                  BUILD=$(abspath $(RELEASE_1_3_BUILD)) $(1) ) >> $(2) 2>&1

release-1-3: $(RELEASE_1_3_CHECKED)

$(RELEASE_1_3_STAMP): FORCE
	@mkdir -p $(RELEASE_1_3_ROOT)
	@commit=$$(git rev-parse --verify $(RELEASE_1_3_COMMIT)^{commit}) \
	  || { echo "release 1.3: commit $(RELEASE_1_3_COMMIT) not in this repository"; exit 1; }; \
	  $(PYTHON) scripts/stamp.py $@ --var RELEASE_1_3_COMMIT=$$commit \
	  --var SYNTH_VERSION='$(SYNTH_VERSION)' --var PNR_VERSION='$(PNR_VERSION)'

# make eco at that commit lists the files that it patches with git ls-files,
# so the unpacked tree gets an index of its own.
$(RELEASE_1_3_SOURCE)/Makefile: $(RELEASE_1_3_STAMP)
	@rm -rf $(RELEASE_1_3_SOURCE)
	@mkdir -p $(RELEASE_1_3_SOURCE)
	@git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_SOURCE)
	@test -f $(RELEASE_1_3_SUMS) || { echo "release 1.3: commit $(RELEASE_1_3_COMMIT) not unpacked"; exit 1; }
	@cd $(RELEASE_1_3_SOURCE) && git init -q && git add -A
	@touch $@

# The marker holds the hashes of the stamp and the release files, and is
# rewritten only when they change, so the views made from the build are
# redone only then.
$(RELEASE_1_3_CHECKED): $(RELEASE_1_3_SOURCE)/Makefile FORCE
	@rm -f $(RELEASE_1_3_CHECK_LOG)
	@if $(call release_1_3_make,release-check-1-3,$(RELEASE_1_3_CHECK_LOG)); then \
	  echo "release 1.3: $(RELEASE_1_3_BUILD) passes the release check of commit $(RELEASE_1_3_COMMIT), kept"; \
	else \
	  grep -h ": FAILED\|^FAIL\|No such file" $(RELEASE_1_3_CHECK_LOG) | grep -v "as it must" | head -n 8; \
	  echo "release 1.3: $(RELEASE_1_3_BUILD) fails the release check, rebuilding from commit $(RELEASE_1_3_COMMIT)" \
	    "with make eco, log in $(RELEASE_1_3_LOG)"; \
	  rm -rf $(RELEASE_1_3_BUILD) $(RELEASE_1_3_LOG); \
	  start=$$(date +%s); \
	  $(call release_1_3_make,eco,$(RELEASE_1_3_LOG)) \
	    || { tail -n 30 $(RELEASE_1_3_LOG); echo "release 1.3: rebuild failed, see $(RELEASE_1_3_LOG)"; exit 1; }; \
	  echo "release 1.3: rebuilt in $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_1_3_LOG); \
	  rm -f $(RELEASE_1_3_CHECK_LOG); \
	  $(call release_1_3_make,release-check-1-3,$(RELEASE_1_3_CHECK_LOG)) \
	    || { tail -n 12 $(RELEASE_1_3_CHECK_LOG); echo "release 1.3: the rebuilt files differ from its record"; exit 1; }; \
	  echo "release 1.3: the rebuild passes the release check"; \
	fi
	@sed -n 's/^changed hash, as it must: /release 1.3: changed hash, as it must fail: /p' $(RELEASE_1_3_CHECK_LOG) | grep .
	@$(PYTHON) scripts/stamp.py $@ $(RELEASE_1_3_STAMP) $$(sed 's|^[0-9a-f]*  *|$(RELEASE_1_3_BUILD)/|' $(RELEASE_1_3_SUMS))

# ============================================================================
# Power baseline
# ============================================================================
# Power and drop of the release 1.3 layouts under the configurations of
# commit eb3ab47, the fold-in of release 1.3's function with the locked
# bench, the power window and the drop limits of release 2.0. Sign-off
# simulates the RTL around a netlist (the top's RTL around the tile, the
# tile's RTL inside the top), so the runs start in that commit's tree, whose
# rtl/ is release 1.3's, and not in this one.
BASELINE_1_3_COMMIT            := eb3ab47
BASELINE_1_3_DIR               := $(BUILD)/baseline_1_3
BASELINE_1_3_SOURCE            := $(BASELINE_1_3_DIR)/source
BASELINE_1_3_OUT               := $(abspath $(BASELINE_1_3_DIR))/signoff
BASELINE_1_3_LOG_DIR           := $(abspath $(BASELINE_1_3_DIR))/logs
BASELINE_1_3_CHECK             := $(BASELINE_1_3_DIR)/check
BASELINE_1_3_LAYOUTS           := $(abspath $(RELEASE_1_3_BUILD))
BASELINE_1_3_JOBS              := 4

# The top counts each tile with the power of a whole run of the tile, so the
# tile runs whole. Its record is written in the unpacked tree, whose
# runs/signoff.csv holds release 1.3's figures, and its verdict must be PASS.
# The top runs power and drop alone, so its verdict must be PARTIAL. Each
# judgement takes the last SIGNOFF line and the exit status, and is first
# seen to fail on the tile's log without that line.
# $(1) log, $(2) exit status of the run, $(3) verdict wanted
baseline_1_3_judge              = verdict=$$(grep -h "^SIGNOFF " $(1) | tail -n 1 | cut -d ' ' -f 2); \
                                  grep -h "^PASS \|^FAIL \|^ERROR\|^figures:" $(1) | sed 's/^/  /'; \
                                  if [ $(2) -ne 0 ] || [ "$$verdict" != $(3) ]; then \
                                    echo "FAIL $(1) ended $${verdict:-without a verdict}, exit $(2)"; exit 1; fi

baseline_1_3_run                = cd $(BASELINE_1_3_SOURCE) && $(SIGNOFF) run

baseline-1-3: $(RELEASE_1_3_CHECKED)
	@mkdir -p $(BASELINE_1_3_LOG_DIR) $(BASELINE_1_3_CHECK)
	@rm -rf $(BASELINE_1_3_SOURCE)
	@mkdir -p $(BASELINE_1_3_SOURCE)
	@git archive $(BASELINE_1_3_COMMIT) | tar -x -C $(BASELINE_1_3_SOURCE)
	@grep -q "WAKE_LAST *= 10'd255" $(BASELINE_1_3_SOURCE)/rtl/txs_power_seq.sv \
	  && grep -q "REVISION = 8'h13" $(BASELINE_1_3_SOURCE)/rtl/txs_status.sv \
	  && grep -q "^from_ns *= 2250" $(BASELINE_1_3_SOURCE)/signoff/txs_tile.toml \
	  || { echo "FAIL baseline 1.3: commit $(BASELINE_1_3_COMMIT) is not release 1.3's RTL with the power window"; exit 1; }
	@ln -sfn $(BASELINE_1_3_LAYOUTS) $(BASELINE_1_3_SOURCE)/layouts

	@echo "baseline 1.3: txs_tile, log in $(BASELINE_1_3_LOG_DIR)/txs_tile.log"
	@status=0; $(baseline_1_3_run) signoff/txs_tile.toml --record -D tile_build=layouts/txs_tile \
	  --out $(BASELINE_1_3_OUT)/txs_tile -j $(BASELINE_1_3_JOBS) > $(BASELINE_1_3_LOG_DIR)/txs_tile.log 2>&1 \
	  || status=$$?; \
	  $(call baseline_1_3_judge,$(BASELINE_1_3_LOG_DIR)/txs_tile.log,$$status,PASS)
	@grep -v "^SIGNOFF " $(BASELINE_1_3_LOG_DIR)/txs_tile.log > $(BASELINE_1_3_CHECK)/no_verdict.log
	@status=0; ( $(call baseline_1_3_judge,$(BASELINE_1_3_CHECK)/no_verdict.log,0,PASS) ) \
	  > $(BASELINE_1_3_CHECK)/no_verdict.txt 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(BASELINE_1_3_CHECK)/no_verdict.txt,without a verdict,tile log without its verdict)

	@echo "baseline 1.3: txs_top, log in $(BASELINE_1_3_LOG_DIR)/txs_top.log"
	@status=0; $(baseline_1_3_run) signoff/txs_top.toml -D top_build=layouts/txs_top_eco \
	  -D top_synth=layouts/txs_top_eco/synth/synth.v -D tile_views=layouts/txs_tile/views \
	  -D tile_report=$(BASELINE_1_3_OUT)/txs_tile/report.json --only power,ir \
	  --out $(BASELINE_1_3_OUT)/txs_top -j $(BASELINE_1_3_JOBS) > $(BASELINE_1_3_LOG_DIR)/txs_top.log 2>&1 \
	  || status=$$?; \
	  $(call baseline_1_3_judge,$(BASELINE_1_3_LOG_DIR)/txs_top.log,$$status,PARTIAL)

	@$(MAKE) --no-print-directory power-breakdown POWER_BREAKDOWN_RUNS='$(BASELINE_1_3_OUT)/txs_tile $(BASELINE_1_3_OUT)/txs_top'
