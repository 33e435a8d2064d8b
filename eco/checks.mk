# ============================================================================
# checks.mk
# Own checks of the top, on the fixed top
# ============================================================================
# Needs eco/eco.mk for the folders of the fix, and the make files of the
# checks reused here: tests/netlist.mk, tools/equiv.mk and tests/spares.mk.

ECO_CHECKS             := eco-netlist-checks eco-equiv eco-spare-check eco-changes eco-id eco-slack eco-flat-timing
ECO_CHECK_DIR          := $(ECO_DIR)/checks
ECO_NETLIST_DIR        := $(ECO_DIR)/netlist
ECO_NETLIST            := $(ECO_DIR)/final.v
ECO_DATABASE           := $(ECO_DIR)/final.odb
ECO_SUMMARY            := $(ECO_DIR)/reports/fix_summary.txt
ECO_SIGNOFF            := $(BUILD)/signoff/txs_top_eco
ECO_CASES              := $(ECO_SRC)/tests/cases
ECO_REVISION_RTL       := $(ECO_SRC)/rtl/txs_status.sv
ECO_RELEASE_REVISION   := $(REVISION_RTL)
ECO_ID                 := 54585313

# Edited nets of the fix. The last one is new, so a netlist or layout that
# carries it is of the fixed top.
ECO_EDITED_NETS        := _04909_ _07426_ spare03_tie_low_net u_status.g_revision\[0\].tie_low \
                          u_status.g_revision\[0\].tie_high u_power_seq.count_low_all_ones
ECO_NEW_NET            := $(lastword $(ECO_EDITED_NETS))
ECO_SPARE               = $(firstword $(shell awk '!/^\#/ && NF { print $$1 }' $(ECO_SPARES_USED)))

.PHONY: eco-checks $(ECO_CHECKS) eco-netlist-inputs eco-equiv-run eco-equiv-reference eco-equiv-fixed \
        eco-spare-run eco-changes-run eco-id-run eco-slack-run eco-flat-inputs

# ============================================================================
# Files read
# ============================================================================
# A check that reads the base where the fixed top is meant fails, although
# its own verdict may pass. Its printed log and the logs and file lists of
# its runs are searched for the base's folder, its netlist and its sign-off
# output. The base may be named only on printed lines that start with
# "reference" or report a run that must fail, and in folders named
# reference.
ECO_BASE_NAMES         := build[^/ ]*/txs_top/|netlist/txs_top\.v|signoff/txs_top/

# $(1) printed log, $(2) folders and files of the runs
eco_base_named          = { grep -HnE '$(ECO_BASE_NAMES)' $(1) | grep -vE '^[^:]*:[0-9]+:(reference |.*, as it must: )'; \
                            grep -rlE --include='*.log' --include='*.f' --include='*.txt' --include='*.yaml' \
                              --exclude-dir=reference --exclude-dir=cache '$(ECO_BASE_NAMES)' $(2) /dev/null 2>/dev/null; }

eco_reads               = printf 'reads      %s\n' $(1)

eco_fixed               = test -s $(1) || { echo "FAIL no $(1), which make eco-fix writes"; exit 1; }; \
                          grep -qF '$(ECO_NEW_NET)' $(1) \
                          || { echo "FAIL $(1) has no net $(ECO_NEW_NET), so it is not the fixed top"; exit 1; }

# ============================================================================
# Steps
# ============================================================================
# Each check prints into a log of its own, is searched for the base, and
# writes its verdict with its run time.
# $(1) check, $(2) folders and files of its runs, $(3) command
eco_step                = mkdir -p $(ECO_CHECK_DIR); rm -f $(ECO_CHECK_DIR)/$(1).status; start=$$(date +%s); \
                          { ( $(3) ) 2>&1; echo $$? > $(ECO_CHECK_DIR)/$(1).status; } | tee $(ECO_CHECK_DIR)/$(1).log; \
                          status=$$(cat $(ECO_CHECK_DIR)/$(1).status 2>/dev/null || echo 1); \
                          $(call eco_base_named,$(ECO_CHECK_DIR)/$(1).log,$(2)) > $(ECO_CHECK_DIR)/$(1).base.txt; \
                          if [ -s $(ECO_CHECK_DIR)/$(1).base.txt ]; then \
                            echo "FAIL $(1) reads the base where the fixed top is meant:"; \
                            head -n 5 $(ECO_CHECK_DIR)/$(1).base.txt; status=1; \
                          fi; \
                          verdict=$$([ "$$status" = 0 ] && echo PASS || echo FAIL); \
                          printf '%-20s %-5s %5d s\n' $(1) $$verdict $$(( $$(date +%s) - start )) \
                            | tee $(ECO_CHECK_DIR)/$(1).verdict; \
                          [ $$verdict = PASS ]

ifneq ($(TOP_LEVEL),1)

ECO_MAKE                = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_TOP_MAKE            = $(ECO_MAKE) TOP_LEVEL=1 THREADS=$(TOP_THREADS)
ECO_NETLIST_MAKE        = $(ECO_MAKE) ECO_NETLIST_RUN=1 NETLIST_DIR=$(ECO_NETLIST_DIR) \
                          TILE_NETLIST=$(TILE_NETLIST_DEFAULT) TOP_NETLIST=$(ECO_NETLIST)

# Every check runs even when one before it fails. The search for the base is
# first seen to fail on a log that reads the base's database.
eco-checks:
	@mkdir -p $(ECO_CHECK_DIR)
	@$(call eco_reads,$(TOP_DIR)/final.odb) > $(ECO_CHECK_DIR)/base_read.log
	@test -n "$$($(call eco_base_named,$(ECO_CHECK_DIR)/base_read.log,))" \
	  && echo "log that reads $(TOP_DIR)/final.odb, as it must: named as the base" \
	  || { echo "FAIL the search for the base passed a log that reads $(TOP_DIR)/final.odb"; exit 1; }
	@status=0; for check in $(ECO_CHECKS); do $(ECO_MAKE) $$check || status=1; done; \
	  echo "eco checks:"; cat $(foreach check,$(ECO_CHECKS),$(ECO_CHECK_DIR)/$(check).verdict); exit $$status

eco-netlist-checks:
	@$(call eco_step,$@,$(ECO_NETLIST_DIR),$(ECO_MAKE) $(TILE_NETLIST_DEFAULT) && $(ECO_NETLIST_MAKE) eco-netlist-inputs \
	  && $(ECO_NETLIST_MAKE) -k netlist-clamps netlist-slvt netlist-offon netlist-reset-x netlist-bist netlist-scan)

eco-equiv:
	@$(call eco_step,$@,$(ECO_DIR)/equiv,$(ECO_MAKE) eco-equiv-run)

eco-spare-check:
	@$(call eco_step,$@,$(ECO_DIR)/check $(ECO_DIR)/reports/spares_check.txt,$(ECO_TOP_MAKE) eco-spare-run)

eco-changes:
	@$(call eco_step,$@,$(ECO_DIR)/changes,$(ECO_TOP_MAKE) eco-changes-run)

eco-id:
	@$(call eco_step,$@,$(ECO_DIR)/id,$(ECO_MAKE) eco-id-run)

eco-slack:
	@$(call eco_step,$@,$(ECO_DIR)/slack,$(ECO_MAKE) eco-slack-run)

eco-flat-timing:
	@$(call eco_step,$@,$(ECO_NETLIST_DIR)/timing,$(ECO_MAKE) eco-flat-inputs \
	  && $(ECO_NETLIST_MAKE) FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF) netlist-timing)

# ============================================================================
# Netlist checks
# ============================================================================
# The tile is the base's. The benches and vectors are the patched copy's,
# and the bench takes its vector folder from the define below. A bench
# without the define reads tests/cases/, which passes only while the vectors
# of the runs here equal the patched copy's.
ECO_CASE_DEFINE        := $(call netlist_define,TXS_CASE_DIR,$(ECO_CASES)/)
ECO_NETLIST_CASES      := netlist_offon bist netlist_bist_fault

ifeq ($(ECO_NETLIST_RUN),1)
NETLIST_OFFON_FILES    := $(ECO_CASE_DEFINE) $(addprefix $(ECO_SRC)/,$(NETLIST_OFFON_FILES))
NETLIST_RESET_FILES    := $(addprefix $(ECO_SRC)/,$(NETLIST_RESET_FILES))
NETLIST_BIST_FILES     := $(ECO_CASE_DEFINE) $(addprefix $(ECO_SRC)/,$(NETLIST_BIST_FILES))
NETLIST_SCAN_TOP_FILES := $(addprefix $(ECO_SRC)/,$(NETLIST_SCAN_TOP_FILES))
NETLIST_SCAN_TILE_FILES := $(addprefix $(ECO_SRC)/,$(NETLIST_SCAN_TILE_FILES))
NETLIST_FAULTS         := $(subst =tests/,=$(ECO_SRC)/tests/,$(NETLIST_FAULTS))
endif

eco-netlist-inputs:
	@$(call eco_fixed,$(TOP_NETLIST))
	@rm -rf $(addprefix $(NETLIST_DIR)/,clamps slvt offon reset_x bist scan)
	@$(call eco_reads,$(TILE_NETLIST) $(TOP_NETLIST) $(sort $(filter %.sv,$(NETLIST_OFFON_FILES) $(NETLIST_RESET_FILES) \
	  $(NETLIST_BIST_FILES) $(NETLIST_SCAN_TOP_FILES) $(NETLIST_SCAN_TILE_FILES))) $(patsubst +sram_faults=%,%,$(NETLIST_FAULTS)))
	@for run in $(ECO_NETLIST_CASES); do \
	  test -s $(ECO_CASES)/$$run.stim.hex || { echo "FAIL no vectors $(ECO_CASES)/$$run.stim.hex"; exit 1; }; \
	done
	@if grep -q TXS_CASE_DIR $(ECO_SRC)/tb/txs_tb.sv; then \
	  $(call eco_reads,$(ECO_CASES)/) | sed 's|$$| (define TXS_CASE_DIR)|'; \
	else \
	  for file in $(sort $(notdir $(foreach run,$(ECO_NETLIST_CASES),$(wildcard $(ECO_CASES)/$(run).* tests/cases/$(run).*)))); do \
	    cmp -s tests/cases/$$file $(ECO_CASES)/$$file \
	    || { echo "FAIL the patched bench has no TXS_CASE_DIR and reads tests/cases/$$file, not $(ECO_CASES)/$$file"; \
	         exit 1; }; \
	  done; \
	  $(call eco_reads,tests/cases/) | sed 's|$$| (no TXS_CASE_DIR in the patched bench; equal to $(ECO_CASES) for $(ECO_NETLIST_CASES))|'; \
	fi

# ============================================================================
# Equivalence
# ============================================================================
# The base's database against the patched RTL must fail first.
eco-equiv-run:
	@test -f $(ECO_DATABASE) || { echo "FAIL no $(ECO_DATABASE), which make eco-fix writes"; exit 1; }
	@rm -rf $(ECO_DIR)/equiv && mkdir -p $(ECO_DIR)/equiv/reference
	@echo "reference  $(TOP_DIR)/final.odb against $(ECO_DESIGN)"
	@start=$$(date +%s); status=0; $(ECO_MAKE) eco-equiv-reference > $(ECO_DIR)/equiv/reference/equiv.log 2>&1 \
	  || status=$$?; echo "reference run in $$(( $$(date +%s) - start )) s"; \
	  $(call netlist_must_fail,$(ECO_DIR)/equiv/reference/equiv.log,equivalence failed (exit 1),base top against the patched RTL)
	@$(call eco_reads,$(ECO_DATABASE) $(ECO_DESIGN) $(sort $(dir $(shell $(PYTHON) scripts/design_files.py $(ECO_DESIGN)))))
	@start=$$(date +%s); status=0; $(ECO_MAKE) eco-equiv-fixed || status=$$?; \
	  echo "fixed top in $$(( $$(date +%s) - start )) s"; exit $$status

eco-equiv-reference: EQUIV_DIR := $(ECO_DIR)/equiv/reference
eco-equiv-reference:
	$(call equiv_level,txs_top,$(TOP_DIR)/final.odb,$(ECO_DESIGN),$(EQUIV_TILE_LEF) $(EQUIV_SRAM_LEF),txs_tile,clk mgmt_clk)

eco-equiv-fixed: EQUIV_DIR := $(ECO_DIR)/equiv
eco-equiv-fixed:
	$(call equiv_level,txs_top,$(ECO_DATABASE),$(ECO_DESIGN),$(EQUIV_TILE_LEF) $(EQUIV_SRAM_LEF),txs_tile,clk mgmt_clk)

# ============================================================================
# ID read
# ============================================================================
# The base's netlist, which still reads 0x54585312, must fail first.
ECO_ID_FILES            = $(addprefix $(ECO_SRC)/,tb/fakeram_256x128.sv tb/txs_regulator.sv tests/netlist/txs_id_tb.sv)
ECO_ID_ARGS             = +period_ns=$(BENCH_PERIOD) +expected_id=$(ECO_ID)

eco-id-run: $(TILE_NETLIST_DEFAULT) $(NETLIST_MODELS)
	@$(call eco_fixed,$(ECO_NETLIST))
	@rm -rf $(ECO_DIR)/id && mkdir -p $(ECO_DIR)/id/reference
	@echo "reference  $(TOP_NETLIST_DEFAULT)"
	@$(ECO_MAKE) $(TOP_NETLIST_DEFAULT) > $(ECO_DIR)/id/reference/netlist.log 2>&1 \
	  || { cat $(ECO_DIR)/id/reference/netlist.log; exit 1; }
	@$(call netlist_list,$(ECO_DIR)/id/reference/files.f,$(TILE_NETLIST_DEFAULT) $(TOP_NETLIST_DEFAULT) $(ECO_ID_FILES))
	@status=0; $(call netlist_sim,$(ECO_DIR)/id/reference/files.f,txs_id_tb,$(ECO_DIR)/id,$(ECO_ID_ARGS)) \
	  > $(ECO_DIR)/id/reference/run.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(ECO_DIR)/id/reference/run.log,^ID FAIL read 0x,base top expected to read 0x$(ECO_ID))
	@$(call eco_reads,$(TILE_NETLIST_DEFAULT) $(ECO_NETLIST) $(ECO_ID_FILES))
	@$(call netlist_list,$(ECO_DIR)/id/files.f,$(TILE_NETLIST_DEFAULT) $(ECO_NETLIST) $(ECO_ID_FILES))
	@status=0; $(call netlist_sim,$(ECO_DIR)/id/files.f,txs_id_tb,$(ECO_DIR)/id,$(ECO_ID_ARGS)) \
	  > $(ECO_DIR)/id/run.log 2>&1 || status=$$?; \
	  grep -h "^ID read" $(ECO_DIR)/id/run.log; \
	  $(call netlist_verdict,$(ECO_DIR)/id/run.log,ID PASS,fixed top reads 0x$(ECO_ID))

# ============================================================================
# Slack
# ============================================================================
# First seen to fail on a copy of the summary with hold at FF made negative
ECO_SLACK               = $(PYTHON) scripts/check_slack.py --pending /dev/null --corner SS --corner FF

eco-slack-run:
	@test -f $(ECO_SUMMARY) || { echo "FAIL no $(ECO_SUMMARY), which make eco-fix writes"; exit 1; }
	@rm -rf $(ECO_DIR)/slack && mkdir -p $(ECO_DIR)/slack
	@$(call eco_reads,$(ECO_SUMMARY))
	@sed 's/^\(Hold WNS, TNS at FF (ps) *\)[0-9.]*/\1-4.0/' $(ECO_SUMMARY) > $(ECO_DIR)/slack/hold_negative.txt
	@status=0; $(ECO_SLACK) txs_top_eco=$(ECO_DIR)/slack/hold_negative.txt > $(ECO_DIR)/slack/hold_negative.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(ECO_DIR)/slack/hold_negative.log,^FAIL txs_top_eco hold/FF,summary with hold at FF made negative)
	@$(ECO_SLACK) txs_top_eco=$(ECO_SUMMARY) > $(ECO_DIR)/slack/slack.txt 2>&1 \
	  || { cat $(ECO_DIR)/slack/slack.txt; echo "FAIL the fixed top has negative slack"; exit 1; }
	@cat $(ECO_DIR)/slack/slack.txt

# ============================================================================
# Flat timing
# ============================================================================
# Sign-off of the fixed top writes its netlist and parasitics, and the tile's
# come from the tile's sign-off.
eco-flat-inputs:
	@for file in $(ECO_SIGNOFF)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(ECO_SIGNOFF)/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "FAIL no $$file, which the sign-off run of the fixed top writes"; exit 1; }; \
	done
	@$(call eco_fixed,$(ECO_SIGNOFF)/layout/final.v)
	@rm -rf $(ECO_NETLIST_DIR)/timing

else

# ============================================================================
# Spare check
# ============================================================================
# The fixed top must fail against the release RTL's revision and with no
# spare listed as used, then pass with every bad copy that the top's check
# makes caught. That check reads final.odb of the folder given, so the runs
# here name the database in the same way.
eco-spare-run: SPARE_USED := $(ECO_SPARES_USED)
eco-spare-run: REVISION_RTL := $(ECO_REVISION_RTL)
eco-spare-run:
	@test -f $(ECO_DIR)/final.odb || { echo "FAIL no $(ECO_DIR)/final.odb, which make eco-fix writes"; exit 1; }
	@test -f $(REVISION_RTL) || { echo "FAIL no $(REVISION_RTL), which make eco-patch writes"; exit 1; }
	@rm -rf $(ECO_DIR)/check $(ECO_DIR)/reports/spares_check.txt && mkdir -p $(ECO_DIR)/check
	@$(call eco_reads,$(ECO_DIR)/final.odb $(SPARE_USED) $(REVISION_RTL))

	@status=0; SPARE_DATABASE=$(ECO_DIR)/final.odb SPARE_REPORT=$(ECO_DIR)/check/release_rtl.txt \
	  $(call spare_env,$(ECO_DIR),txs_top,$(SPARE_REACH_TOP),$(SPARE_CLOCKS_TOP),$(ECO_RELEASE_REVISION)) \
	  $(PNR) scripts/check_spares.tcl > $(ECO_DIR)/check/release_rtl.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(ECO_DIR)/check/release_rtl.log,^FAIL revision bit 0,fixed top against the revision of $(ECO_RELEASE_REVISION))

	@: > $(ECO_DIR)/check/none_used.txt
	@status=0; SPARE_DATABASE=$(ECO_DIR)/final.odb SPARE_REPORT=$(ECO_DIR)/check/none_used_report.txt \
	  $(call spare_env,$(ECO_DIR),txs_top,$(SPARE_REACH_TOP),$(SPARE_CLOCKS_TOP),$(REVISION_RTL)) \
	  SPARE_USED=$(ECO_DIR)/check/none_used.txt \
	  $(PNR) scripts/check_spares.tcl > $(ECO_DIR)/check/none_used.log 2>&1 || status=$$?; \
	  $(call netlist_must_fail,$(ECO_DIR)/check/none_used.log,^FAIL spare [a-z]* $(ECO_SPARE)/,fixed top with no spare listed as used)

	@$(call spare_check,$(ECO_DIR),txs_top,$(SPARE_REACH_TOP),$(SPARE_CLOCKS_TOP),$(REVISION_RTL),$(SPARE_FAULTS_TOP))

# ============================================================================
# Change list and XOR
# ============================================================================
# The change list is first seen to fail on copies with one filler moved and
# one supply wire widened, and the XOR below V1 on the stream of a copy with
# the used spare moved.
ECO_CHANGES             = $(PYTHON) scripts/eco_changes.py $(TOP_DIR)/final.def $(1) --metal-only \
                          --repinned $(foreach net,$(ECO_EDITED_NETS),'$(net)')
ECO_FILLER             := \S+ FILLER(xp5)?_ASAP7_75t_[A-Z]+ .*\+ (PLACED|FIXED)
ECO_XOR                 = $(PYTHON) scripts/gds_xor.py $(TOP_DIR)/final.gds $(1) \
                          --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
                          --skip V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

eco-changes-run:
	@for file in $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/final.gds; do \
	  test -s $$file || { echo "FAIL no $$file"; exit 1; }; \
	done
	@rm -rf $(ECO_DIR)/changes && mkdir -p $(ECO_DIR)/changes
	@echo "reference  $(TOP_DIR)/final.def $(TOP_DIR)/final.gds"
	@$(call eco_reads,$(ECO_DIR)/final.def $(ECO_DIR)/final.gds)

	@sed -E '0,/^( *- $(ECO_FILLER) \( )[0-9]+/s//\110000/' $(ECO_DIR)/final.def > $(ECO_DIR)/changes/filler_moved.def
	@status=0; $(call ECO_CHANGES,$(ECO_DIR)/changes/filler_moved.def) > $(ECO_DIR)/changes/filler_moved.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(ECO_DIR)/changes/filler_moved.log,^FAIL metal only: 1 cells moved,copy with one filler moved)
	@awk '/^SPECIALNETS/ {special = 1} special && !done && sub(/ROUTED M[0-9]+ [1-9][0-9]*/, "&0") {done = 1} 1' \
	  $(ECO_DIR)/final.def > $(ECO_DIR)/changes/supply_widened.def
	@status=0; $(call ECO_CHANGES,$(ECO_DIR)/changes/supply_widened.def) > $(ECO_DIR)/changes/supply_widened.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(ECO_DIR)/changes/supply_widened.log,^FAIL metal only: 1 supply nets changed,copy with one supply wire widened)
	@$(call ECO_CHANGES,$(ECO_DIR)/final.def) --list > $(ECO_DIR)/changes/changes.txt 2>&1 \
	  || { cat $(ECO_DIR)/changes/changes.txt; echo "FAIL the change list is not metal only"; exit 1; }
	@cat $(ECO_DIR)/changes/changes.txt

	@sed -E 's/^( *- $(ECO_SPARE) \S+ \+ [A-Z]+ \( )[0-9]+/\110000/' $(ECO_DIR)/final.def > $(ECO_DIR)/changes/spare_moved.def
	@! cmp -s $(ECO_DIR)/final.def $(ECO_DIR)/changes/spare_moved.def || { echo "FAIL no $(ECO_SPARE) to move"; exit 1; }
	@$(call netlist_run,$(call top_stream,$(ECO_DIR)/changes/spare_moved.def,$(ECO_DIR)/changes/spare_moved.gds), \
	  $(ECO_DIR)/changes/spare_moved_gds.log)
	@status=0; $(call ECO_XOR,$(ECO_DIR)/changes/spare_moved.gds) > $(ECO_DIR)/changes/xor_spare_moved.log 2>&1 \
	  || status=$$?; \
	  $(call netlist_must_fail,$(ECO_DIR)/changes/xor_spare_moved.log,^FAIL XOR,stream of the copy with $(ECO_SPARE) moved)
	@$(call ECO_XOR,$(ECO_DIR)/final.gds) > $(ECO_DIR)/changes/xor.txt 2>&1 \
	  || { cat $(ECO_DIR)/changes/xor.txt; echo "FAIL the fixed top differs from the base below V1"; exit 1; }
	@cat $(ECO_DIR)/changes/xor.txt

endif
