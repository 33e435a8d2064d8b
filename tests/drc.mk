# ============================================================================
# drc.mk
# Further DRC window draws of both levels and their coverage
# ============================================================================
# Needs tests/ci.mk for the sign-off command, tests/signoff.mk for the folder
# of the default draw and tests/netlist.mk for the check of a failing run.

.PHONY: drc-draws drc-coverage-txs_tile drc-coverage-txs_top

# ============================================================================
# Draws
# ============================================================================
# Sign-off's drc check runs on a sample of the die's 10 um windows, and each
# seed draws another sample. The default draw is that of make signoff.
DRC_DRAW_DIR                   := $(BUILD)/drc_draws
DRC_JOBS                       := 2
DRC_LEVELS                     := txs_tile txs_top
DRC_SEEDS_TILE                 := 2 3 4 5 6 7 8 9 10 11
DRC_SEEDS_TOP                  := 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
DRC_TILE_BUILD                 := $(BUILD)/txs_tile
DRC_TOP_BUILD                  := $(BUILD)/txs_top
DRC_DEFAULT_TILE               := $(SIGNOFF_OUT)/txs_tile
DRC_DEFAULT_TOP                := $(SIGNOFF_OUT)/txs_top

DRC_SEEDS_txs_tile              = $(DRC_SEEDS_TILE)
DRC_SEEDS_txs_top               = $(DRC_SEEDS_TOP)
DRC_LAYOUT_txs_tile             = $(DRC_TILE_BUILD)
DRC_LAYOUT_txs_top              = $(DRC_TOP_BUILD)
DRC_VARS_txs_tile               = -D tile_build=$(DRC_TILE_BUILD)
DRC_VARS_txs_top                = -D top_build=$(DRC_TOP_BUILD)
DRC_DEFAULT_txs_tile            = $(DRC_DEFAULT_TILE)
DRC_DEFAULT_txs_top             = $(DRC_DEFAULT_TOP)

# $(1) level
drc_seed_folders                = $(foreach seed,$(DRC_SEEDS_$(1)),$(DRC_DRAW_DIR)/$(1)/seed_$(seed))
drc_stamps                      = $(addsuffix /layout.sha256,$(call drc_seed_folders,$(1)))

# Level and seed of a draw's stamp, from its stem (txs_tile/seed_2)
drc_level                       = $(patsubst %/,%,$(dir $*))
drc_seed                        = $(patsubst seed_%,%,$(notdir $*))

drc-draws: $(addprefix drc-coverage-,$(DRC_LEVELS))

# The stamp holds the hashes of the GDS and DEF that the draw read, taken
# before the run. A folder whose report and stamp match the layout is kept,
# and every other is run again. The stamp is removed ahead of a run, because
# sign-off refuses an output folder that holds files of others, and so is the
# old report, so that a run that ends early leaves neither. The verdict is
# left to the tally, and a draw fails here only when sign-off wrote no
# report.
$(DRC_DRAW_DIR)/%/layout.sha256: FORCE
	@if [ -f $(@D)/report.json ] && sha256sum --quiet --check $@ > /dev/null 2>&1; then \
	  echo "drc draw $(drc_level) seed $(drc_seed): kept, same layout"; exit 0; fi; \
	  rm -f $@ $(@D)/report.json; mkdir -p $(dir $(@D)); \
	  hashes=$$(sha256sum $(DRC_LAYOUT_$(drc_level))/final.gds $(DRC_LAYOUT_$(drc_level))/final.def) || exit 1; \
	  echo "drc draw $(drc_level) seed $(drc_seed): log in $(@D).log"; \
	  start=$$(date +%s); status=0; \
	  $(SIGNOFF) run signoff/$(drc_level).toml --only drc --seed $(drc_seed) $(DRC_VARS_$(drc_level)) \
	    --out $(@D) -j $(DRC_JOBS) > $(@D).log 2>&1 || status=$$?; \
	  verdict=$$(grep -h '^SIGNOFF ' $(@D).log | tail -n 1 | cut -d ' ' -f 1-2); \
	  echo "drc draw $(drc_level) seed $(drc_seed): $${verdict:-no verdict}, exit $$status," \
	    "$$(( $$(date +%s) - start )) s"; \
	  test -f $(@D)/report.json || { tail -n 5 $(@D).log; \
	    echo "FAIL drc draw $(drc_level) seed $(drc_seed) wrote no report"; exit 1; }; \
	  echo "$$hashes" > $@

# ============================================================================
# Coverage
# ============================================================================
# The tally is first seen to fail on a copy of the first draw with its last
# window file left out, whose count then disagrees with the drc note. A draw
# whose drc check did not pass fails the target after the tally is written,
# and windows that no passing draw covered are listed there.
# $(1) level
define drc_coverage
@mkdir -p $(DRC_DRAW_DIR)/$(1)/check
@rm -f $(DRC_DRAW_DIR)/$(1)/coverage.txt
@first=$(firstword $(DRC_DEFAULT_$(1)) $(call drc_seed_folders,$(1))); \
  short=$(DRC_DRAW_DIR)/$(1)/check/short_draw; \
  rm -rf $$short; mkdir -p $$short/drc; \
  ln -s $$(realpath $$first/report.json) $$short/report.json; \
  last=$$(ls $$first/drc | sed -n 's/^window\([0-9]*\)\.gds$$/\1/p' | sort -n | tail -n 1); \
  for window in $$first/drc/window*.gds; do \
    [ $$window = $$first/drc/window$$last.gds ] || ln -s $$(realpath $$window) $$short/drc/; done; \
  status=0; $(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_LAYOUT_$(1))/final.def $$short \
    > $(DRC_DRAW_DIR)/$(1)/check/short_draw.txt 2>&1 || status=$$?; \
  $(call netlist_must_fail,$(DRC_DRAW_DIR)/$(1)/check/short_draw.txt,the drc note says,$(1) draw without window$$last)
$(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_LAYOUT_$(1))/final.def --gds $(DRC_LAYOUT_$(1))/final.gds \
  --require-pass --report $(DRC_DRAW_DIR)/$(1)/coverage.txt $(addprefix default=,$(DRC_DEFAULT_$(1))) \
  $(call drc_seed_folders,$(1))
endef

drc-coverage-txs_tile: $(call drc_stamps,txs_tile)
	$(call drc_coverage,txs_tile)

drc-coverage-txs_top: $(call drc_stamps,txs_top)
	$(call drc_coverage,txs_top)
