# ============================================================================
# tools.mk
# Commands of the synthesis and layout tools
# ============================================================================

# Runs repeat exactly only at a fixed thread count, so it is pinned here.
# The versions go into the stamps, so that a new release redoes the stages.
THREADS                := 8

SYNTH                  := gatesyn
SYNTH_SCRIPT           := tools/synth.tcl
SYNTH_VERSION          = $(shell $(SYNTH) --version | head -n 1)

PNR                    := laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION            = $(shell laypnr -version | head -n 1)

# Hook of the placement stage
export SLVT_REPAIR_TCL := tools/repair_slvt.tcl

# Hook of the clock tree stage
export CLOCK_TREE_TCL  := tools/clock_tree.tcl
