# ============================================================================
# release_build.mk
# Earlier releases rebuilt from their own commits
# ============================================================================
# Needs tools/tools.mk for the tool versions.

# ============================================================================
# Unpacking and release check
# ============================================================================
# Each release is unpacked from its commit into $(BUILD)/release_X_Y/source
# and built in $(BUILD)/release_X_Y/build. That commit's release check is
# what makes the files trustworthy, not their dates. It runs on every call,
# and the build is redone from the commit only where the check fails, so a
# build equal to the record is kept. The stamp of commit and tool versions
# sets when the source is unpacked again.
#
# $(1) release as in 2_0, $(2) commit, $(3) target of its release check,
# $(4) target that rebuilds every file of its record
define release_build
RELEASE_$(1)_COMMIT            := $(2)
RELEASE_$(1)_CHECK             := $(3)
RELEASE_$(1)_REBUILD           := $(4)
RELEASE_$(1)_ROOT              := $(BUILD)/release_$(1)
RELEASE_$(1)_SOURCE            := $(BUILD)/release_$(1)/source
RELEASE_$(1)_BUILD             := $(BUILD)/release_$(1)/build
RELEASE_$(1)_CHECKED           := $(BUILD)/release_$(1)/release.sha

.PHONY: release-$(subst _,-,$(1))
release-$(subst _,-,$(1)): $(BUILD)/release_$(1)/release.sha
$(BUILD)/release_$(1)/release.sha: $(BUILD)/release_$(1)/source/Makefile
$(BUILD)/release_$(1)/source/Makefile: $(BUILD)/release_$(1)/inputs.sha
endef

release_name                    = release $(subst _,.,$(1))

# The rebuild takes no setting of this make, so that nothing given here
# reaches the flow of the older commit.
# $(1) release, $(2) targets, $(3) log
release_make                    = ( cd $(RELEASE_$(1)_SOURCE) && env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory \
                                  BUILD=$(abspath $(RELEASE_$(1)_BUILD)) $(2) ) >> $(3) 2>&1

$(BUILD)/release_%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify $(RELEASE_$*_COMMIT)^{commit}) \
	  || { echo "$(call release_name,$*): commit $(RELEASE_$*_COMMIT) not in this repository"; exit 1; }; \
	  $(PYTHON) scripts/stamp.py $@ --var RELEASE_$*_COMMIT=$$commit \
	  --var SYNTH_VERSION='$(SYNTH_VERSION)' --var PNR_VERSION='$(PNR_VERSION)'

$(BUILD)/release_%/source/Makefile: $(BUILD)/release_%/inputs.sha
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@git archive $(RELEASE_$*_COMMIT) | tar -x -C $(@D)
	@test -f $(@D)/runs/release_$*.sha256 || { echo "$(call release_name,$*): commit $(RELEASE_$*_COMMIT) not unpacked"; exit 1; }
	$(if $(RELEASE_$*_INDEXED),@cd $(@D) && git init -q && git add -A)
	@touch $@

# The marker holds the hashes of the stamp, the view inputs and the release
# files, and is rewritten only when they change, so the views made from the
# build are redone only then.
$(BUILD)/release_%/release.sha: $(BUILD)/release_%/source/Makefile FORCE
	@rm -f $(@D)/release_check.log
	@if $(call release_make,$*,$(RELEASE_$*_CHECK),$(@D)/release_check.log) \
	    $(if $(RELEASE_$*_VIEW_INPUTS),&& ls $(RELEASE_$*_VIEW_INPUTS) >> $(@D)/release_check.log 2>&1); then \
	  echo "$(call release_name,$*): $(RELEASE_$*_BUILD) passes the release check of commit $(RELEASE_$*_COMMIT), kept"; \
	else \
	  grep -h ": FAILED\|^FAIL\|No such file\|cannot access" $(@D)/release_check.log | grep -v "as it must" | head -n 8; \
	  echo "$(call release_name,$*): $(RELEASE_$*_BUILD) fails the release check, rebuilding from commit" \
	    "$(RELEASE_$*_COMMIT) with make $(RELEASE_$*_REBUILD), log in $(@D)/rebuild.log"; \
	  rm -rf $(RELEASE_$*_BUILD) $(@D)/rebuild.log; \
	  start=$$(date +%s); \
	  $(call release_make,$*,$(RELEASE_$*_REBUILD),$(@D)/rebuild.log) \
	    || { tail -n 30 $(@D)/rebuild.log; echo "$(call release_name,$*): rebuild failed, see $(@D)/rebuild.log"; exit 1; }; \
	  echo "$(call release_name,$*): rebuilt in $$(( $$(date +%s) - start )) s" | tee -a $(@D)/rebuild.log; \
	  rm -f $(@D)/release_check.log; \
	  $(call release_make,$*,$(RELEASE_$*_CHECK),$(@D)/release_check.log) \
	    || { tail -n 12 $(@D)/release_check.log; echo "$(call release_name,$*): the rebuilt files differ from its record"; exit 1; }; \
	  echo "$(call release_name,$*): the rebuild passes the release check"; \
	fi
	@sed -n 's/^changed hash, as it must: /$(call release_name,$*): changed hash, as it must fail: /p' \
	  $(@D)/release_check.log | grep .
	@$(PYTHON) scripts/stamp.py $@ $(@D)/inputs.sha $(RELEASE_$*_VIEW_INPUTS) \
	  $$(sed 's|^[0-9a-f]*  *|$(RELEASE_$*_BUILD)/|' $(@D)/source/runs/release_$*.sha256)

# ============================================================================
# Releases
# ============================================================================
# Release 1.3 is the tile of release 1.2 with the fixed top, built by make eco
# at its own commit. That make lists the files that it patches with git
# ls-files, so the unpacked tree gets an index of its own.
$(eval $(call release_build,1_3,c755ed4,release-check-1-3,eco))
RELEASE_1_3_INDEXED            := yes

# From release 2.0 the record holds the layouts alone. The top's views also
# read the tile's views and the top's bump map, so a build without them is
# rebuilt as well.
release_view_inputs             = $(addprefix $(RELEASE_$(1)_BUILD)/,txs_tile/views/txs_tile.lef \
                                    $(foreach corner,SS TT FF,txs_tile/views/txs_tile_$(corner).lib) txs_top/bumps.toml)

$(eval $(call release_build,2_0,0412c45,release-check,signoff-build))
RELEASE_2_0_VIEW_INPUTS        := $(call release_view_inputs,2_0)

$(eval $(call release_build,3_0,4d7b1e1,release-check,signoff-build))
RELEASE_3_0_VIEW_INPUTS        := $(call release_view_inputs,3_0)
