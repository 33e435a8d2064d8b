# ============================================================================
# proofs.mk
# SymbiYosys proofs of mutants that change no output
# ============================================================================
# Not part of make ci. Each proof compares an RTL module with a copy that sed
# changes in one line. The bad_ tasks change an output and must fail, which
# SymbiYosys checks through their expect option. The clock_edge proof takes
# about 16 minutes on abc pdr, and the shaper_cut proof about 5 on 4 jobs.

FORMAL_DIR        := $(BUILD)/formal
FORMAL_MUTANTS    := $(FORMAL_DIR)/mutants
FORMAL_JOBS       := 4
TAP_REGS_RTL      := rtl/txs_tap_regs.sv
TAP_REGS_MODULE   := s/^module txs_tap_regs (/module txs_tap_regs_mutant (/

# Copies that only reload the shadow sums, and two that change an output
TAP_REGS_MUTANTS  := sum_pending_stuck sum_pending_reset sums_load_on swap_guard_off sums_load_off
sum_pending_stuck := s/sum_pending <= |beat_write\[2:0\];/sum_pending <= 1'b1;/
sum_pending_reset := s/sum_pending <= 1'b0;/sum_pending <= 1'b1;/
sums_load_on      := s/\.load    (sum_pending),/.load    (1'b1),/
swap_guard_off    := s/assign swap_pending = |swap_stage;/assign swap_pending = 1'b0;/
sums_load_off     := s/\.load    (sum_pending),/.load    (1'b0),/

# The gate of one shadow beat, or of an output register, on the falling edge
CLOCK_EDGE_MUTANTS := beat_1_falling taps_falling
beat_1_falling    := /) u_shadow (/{n;s/(clk)/(beat == 1 ? ~clk : clk)/}
taps_falling      := /) u_shaper_taps (/{n;s/(clk)/(~clk)/}

# The shaper with the T3 cut of release 1.3, and that copy with bit 4 of the
# offset flipped in every lane
FORMAL_SHAPER     := $(FORMAL_DIR)/shaper
SHAPER_RTL        := rtl/txs_shaper.sv
SHAPER_MODULE     := s/^module txs_shaper$$/module txs_shaper_two_levels/
SHAPER_TWO_LEVELS := s/localparam int TERM_LEVELS = 5;/localparam int TERM_LEVELS = 2;/
SHAPER_OFFSET_BIT := s/= offset\[column\];/= offset[column] ^ (column == 4);/

.PHONY: proofs proofs-tap-regs proofs-clock-edge proofs-shaper-cut

proofs: proofs-tap-regs proofs-clock-edge proofs-shaper-cut

# $(1) name of the .sby file and of its log
sby_run = sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/$(1) formal/$(1).sby > $(FORMAL_DIR)/$(1).log 2>&1 \
          || { grep "summary\|DONE\|ERROR" $(FORMAL_DIR)/$(1).log; exit 1; }; grep "DONE" $(FORMAL_DIR)/$(1).log

proofs-tap-regs: $(foreach name,$(TAP_REGS_MUTANTS),$(FORMAL_MUTANTS)/$(name).sv)
	@$(call sby_run,tap_regs)

proofs-clock-edge: $(foreach name,$(CLOCK_EDGE_MUTANTS),$(FORMAL_MUTANTS)/$(name).sv)
	@$(call sby_run,clock_edge)

proofs-shaper-cut: $(FORMAL_SHAPER)/two_levels.sv $(FORMAL_SHAPER)/offset_flipped.sv
	@$(call sby_run,shaper_cut)

# A copy that sed leaves unchanged would prove nothing, so it stops the target.
$(FORMAL_MUTANTS)/%.sv: $(TAP_REGS_RTL) formal/proofs.mk
	@mkdir -p $(@D)
	sed -e "$(TAP_REGS_MODULE)" -e "$($*)" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "$*: sed did not change exactly one line"; rm -f $@; exit 1; }

$(FORMAL_SHAPER)/two_levels.sv: $(SHAPER_RTL) formal/proofs.mk
	@mkdir -p $(@D)
	sed -e "$(SHAPER_MODULE)" -e "$(SHAPER_TWO_LEVELS)" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "two_levels: sed did not change exactly one line"; rm -f $@; exit 1; }

$(FORMAL_SHAPER)/offset_flipped.sv: $(FORMAL_SHAPER)/two_levels.sv formal/proofs.mk
	sed -e "$(SHAPER_OFFSET_BIT)" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 1 || { echo "offset_flipped: sed did not change exactly one line"; rm -f $@; exit 1; }
