# ============================================================================
# spares.mk
# Spare cells and revision ties of both final levels
# ============================================================================
# Needs tools/tools.mk for the layout tool and flow/top.mk for the top's
# folder and thread count.

.PHONY: spare-check top-spare-check

# ============================================================================
# Limits and inputs
# ============================================================================
# Reach in um, from a register's centre to the nearest cluster centre. A
# metal set lists the spares that it uses, and the revision code is the
# RTL's REVISION parameter.
SPARE_REACH_TILE               := 20
SPARE_REACH_TOP                := 40
SPARE_CLOCKS_TILE              := clk
SPARE_CLOCKS_TOP               := clk mgmt_clk
SPARE_USED                     := flow/spares_used.txt
REVISION_RTL                   := rtl/txs_status.sv

# ============================================================================
# Check of one level
# ============================================================================
# Each kind of bad copy is made from the level's final database by the
# fixture and must fail on the line given here. The real check runs even
# when a bad copy could not be made, so that its report is written, and the
# target then fails.
SPARE_FAULTS_TILE              := output input gated slvt
SPARE_FAULTS_TOP               := output input revision reader gated slvt
SPARE_CAUGHT_output            := ^FAIL spare output .* fault_load/
SPARE_CAUGHT_input             := ^FAIL spare input .*: floating$$
SPARE_CAUGHT_revision          := ^FAIL revision bit 0: .* drives 0 loads
SPARE_CAUGHT_reader            := ^FAIL revision bit 0: .* from its reader
SPARE_CAUGHT_gated             := ^FAIL spare clock .*: behind clock gate
SPARE_CAUGHT_slvt              := ^FAIL spare .* is [A-Za-z0-9]*_ASAP7_75t_SL, not a master
SPARE_LABEL_output             := connected spare output
SPARE_LABEL_input              := floating spare input
SPARE_LABEL_revision           := folded revision bit
SPARE_LABEL_reader             := revision tie moved from its reader
SPARE_LABEL_gated              := gated spare clock
SPARE_LABEL_slvt               := spare swapped to SLVT

# $(1) level folder, $(2) level, $(3) reach, $(4) clock ports, $(5) RTL of the revision code
spare_env                       = SPARE_LEVEL=$(2) SPARE_REACH=$(3) SPARE_CLOCKS='$(4)' SPARE_USED=$(SPARE_USED) \
                                  REVISION_RTL=$(5)

# $(1) to $(5) as above, $(6) fault
spare_fault                     = skip=; SPARE_DATABASE=$(1)/final.odb SPARE_FAULT=$(6) \
                                  SPARE_FAULT_DATABASE=$(1)/check/spares_$(6).odb \
                                  $(spare_env) $(PNR) tests/fixtures/spare_faults.tcl > $(1)/check/spares_$(6)_copy.log 2>&1 \
                                  || { tail -n 1 $(1)/check/spares_$(6)_copy.log; \
                                       echo "FAIL no $(SPARE_LABEL_$(6)) copy of $(1)/final.odb"; skip=1; }; \
                                  [ -n "$$skip" ] \
                                  || ! SPARE_DATABASE=$(1)/check/spares_$(6).odb SPARE_REPORT=$(1)/check/spares_$(6).txt \
                                       $(spare_env) $(PNR) scripts/check_spares.tcl > $(1)/check/spares_$(6).log 2>&1 \
                                  || { echo "FAIL the spare check passed a $(SPARE_LABEL_$(6))"; skip=1; }; \
                                  [ -n "$$skip" ] \
                                  || grep -m 1 "$(SPARE_CAUGHT_$(6))" $(1)/check/spares_$(6).log \
                                       | sed 's/^FAIL /$(SPARE_LABEL_$(6)), as it must: /' | grep . \
                                  || { echo "FAIL no line $(SPARE_CAUGHT_$(6)) in $(1)/check/spares_$(6).log"; skip=1; }; \
                                  [ -z "$$skip" ] || failed=1;

spare_check                     = mkdir -p $(1)/check; failed=; \
                                  $(foreach fault,$(6),$(call spare_fault,$(1),$(2),$(3),$(4),$(5),$(fault))) \
                                  SPARE_DATABASE=$(1)/final.odb SPARE_REPORT=$(1)/reports/spares_check.txt \
                                    $(spare_env) $(PNR) scripts/check_spares.tcl > $(1)/check/spares_final.log 2>&1; \
                                  status=$$?; grep "^FAIL\|^spare check\|^report in\|^Error" $(1)/check/spares_final.log; \
                                  [ -z "$$failed" ] && [ $$status -eq 0 ] \
                                  && grep -q "^spare check $(2): PASS" $(1)/reports/spares_check.txt

# ============================================================================
# Targets
# ============================================================================
# make spare-check runs both levels, each in the make of its level, as
# make tile-spare-check and make top-spare-check do one.
ifeq ($(TOP_LEVEL),1)

top-spare-check:
	@$(call spare_check,$(TOP_DIR),txs_top,$(SPARE_REACH_TOP),$(SPARE_CLOCKS_TOP),$(REVISION_RTL),$(SPARE_FAULTS_TOP))

else ifdef DESIGN

spare-check:
	@$(call spare_check,$(RESULTS_DIR),$(DESIGN_NAME),$(SPARE_REACH_TILE),$(SPARE_CLOCKS_TILE),,$(SPARE_FAULTS_TILE))

else

# The top is checked even when the tile fails, so that both reports are written.
spare-check:
	@status=0; $(MAKE) --no-print-directory tile-spare-check || status=1; \
	  $(MAKE) --no-print-directory top-spare-check || status=1; exit $$status

top-spare-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_LEVEL=1 THREADS=$(TOP_THREADS) $@

endif
