# ============================================================================
# release_1_3.mk
# Power baseline of release 1.3
# ============================================================================
# Needs tests/release_build.mk for the rebuilt release, tests/ci.mk for the
# sign-off command, tests/netlist.mk for the check of a failing run, and
# tests/power.mk for the breakdown.

.PHONY: baseline-1-3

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
