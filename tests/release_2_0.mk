# ============================================================================
# release_2_0.mk
# Release 2.0 rebuilt from its commit
# ============================================================================
# Needs tools/tools.mk for the tool versions.

.PHONY: release-2-0

# The commit's release check decides whether a build is kept, as for release
# 1.3. A failing check rebuilds both levels with the build targets of that
# commit's sign-off, which write every file of its record.
RELEASE_2_0_COMMIT             := 0412c45
RELEASE_2_0_ROOT               := $(BUILD)/release_2_0
RELEASE_2_0_SOURCE             := $(RELEASE_2_0_ROOT)/source
RELEASE_2_0_BUILD              := $(RELEASE_2_0_ROOT)/build
RELEASE_2_0_STAMP              := $(RELEASE_2_0_ROOT)/inputs.sha
RELEASE_2_0_CHECKED            := $(RELEASE_2_0_ROOT)/release.sha
RELEASE_2_0_LOG                := $(RELEASE_2_0_ROOT)/rebuild.log
RELEASE_2_0_CHECK_LOG          := $(RELEASE_2_0_ROOT)/release_check.log
RELEASE_2_0_SUMS               := $(RELEASE_2_0_SOURCE)/runs/release_2_0.sha256

# The record holds the layouts alone. The top's views also read the tile's
# views and the top's bump map, so a build without them is rebuilt as well.
RELEASE_2_0_VIEW_INPUTS        := $(addprefix $(RELEASE_2_0_BUILD)/,txs_tile/views/txs_tile.lef \
                                  $(foreach corner,SS TT FF,txs_tile/views/txs_tile_$(corner).lib) txs_top/bumps.toml)

# $(1) targets, $(2) log
release_2_0_make                = ( cd $(RELEASE_2_0_SOURCE) && env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory \
                                  BUILD=$(abspath $(RELEASE_2_0_BUILD)) $(1) ) >> $(2) 2>&1

release-2-0: $(RELEASE_2_0_CHECKED)

$(RELEASE_2_0_STAMP): FORCE
	@mkdir -p $(RELEASE_2_0_ROOT)
	@commit=$$(git rev-parse --verify $(RELEASE_2_0_COMMIT)^{commit}) \
	  || { echo "release 2.0: commit $(RELEASE_2_0_COMMIT) not in this repository"; exit 1; }; \
	  $(PYTHON) scripts/stamp.py $@ --var RELEASE_2_0_COMMIT=$$commit \
	  --var SYNTH_VERSION='$(SYNTH_VERSION)' --var PNR_VERSION='$(PNR_VERSION)'

$(RELEASE_2_0_SOURCE)/Makefile: $(RELEASE_2_0_STAMP)
	@rm -rf $(RELEASE_2_0_SOURCE)
	@mkdir -p $(RELEASE_2_0_SOURCE)
	@git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0_SOURCE)
	@test -f $(RELEASE_2_0_SUMS) || { echo "release 2.0: commit $(RELEASE_2_0_COMMIT) not unpacked"; exit 1; }
	@touch $@

$(RELEASE_2_0_CHECKED): $(RELEASE_2_0_SOURCE)/Makefile FORCE
	@rm -f $(RELEASE_2_0_CHECK_LOG)
	@if $(call release_2_0_make,release-check,$(RELEASE_2_0_CHECK_LOG)) \
	    && ls $(RELEASE_2_0_VIEW_INPUTS) >> $(RELEASE_2_0_CHECK_LOG) 2>&1; then \
	  echo "release 2.0: $(RELEASE_2_0_BUILD) passes the release check of commit $(RELEASE_2_0_COMMIT), kept"; \
	else \
	  grep -h ": FAILED\|^FAIL\|No such file\|cannot access" $(RELEASE_2_0_CHECK_LOG) | grep -v "as it must" | head -n 8; \
	  echo "release 2.0: $(RELEASE_2_0_BUILD) fails the release check, rebuilding from commit $(RELEASE_2_0_COMMIT)" \
	    "with make signoff-build, log in $(RELEASE_2_0_LOG)"; \
	  rm -rf $(RELEASE_2_0_BUILD) $(RELEASE_2_0_LOG); \
	  start=$$(date +%s); \
	  $(call release_2_0_make,signoff-build,$(RELEASE_2_0_LOG)) \
	    || { tail -n 30 $(RELEASE_2_0_LOG); echo "release 2.0: rebuild failed, see $(RELEASE_2_0_LOG)"; exit 1; }; \
	  echo "release 2.0: rebuilt in $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_2_0_LOG); \
	  rm -f $(RELEASE_2_0_CHECK_LOG); \
	  $(call release_2_0_make,release-check,$(RELEASE_2_0_CHECK_LOG)) \
	    || { tail -n 12 $(RELEASE_2_0_CHECK_LOG); echo "release 2.0: the rebuilt files differ from its record"; exit 1; }; \
	  echo "release 2.0: the rebuild passes the release check"; \
	fi
	@sed -n 's/^changed hash, as it must: /release 2.0: changed hash, as it must fail: /p' $(RELEASE_2_0_CHECK_LOG) | grep .
	@$(PYTHON) scripts/stamp.py $@ $(RELEASE_2_0_STAMP) $(RELEASE_2_0_VIEW_INPUTS) \
	  $$(sed 's|^[0-9a-f]*  *|$(RELEASE_2_0_BUILD)/|' $(RELEASE_2_0_SUMS))
