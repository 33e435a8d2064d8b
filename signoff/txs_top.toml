# ============================================================================
# txs_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/txs_top.limits.toml", "signoff/txs_top_common.toml"]
design  = "designs/txs_top.json"

# Folder of the top's layout and netlist. The baseline of release 1.3 points
# them at that release's fixed top with -D top_build=FOLDER -D
# top_synth=NETLIST.
[vars]
top_build = "build/txs_top"
top_synth = "build/txs_top/synth.v"

[files]
synth = "$top_synth"
def   = "$top_build/final.def"
gds   = "$top_build/final.gds"

# ============================================================================
# Extra bench
# ============================================================================

# The main bench's runs past its twelve: the same bench and SRAM model, with
# the vectors of tests/gen_extra_vectors.py in tests/cases_extra
[[extra_bench]]
top      = "txs_tb"
files    = ["tb/txs_regulator.sv", "tb/txs_tb.sv"]
defines  = ['TXS_CASE_DIR="tests/cases_extra/"']
plusargs = ["+test=bist_busy", "+test=bist_reset"]

# ============================================================================
# Goals
# ============================================================================

# FIGURE wake_cycles of the bench, the consecutive mgmt_clk cycles in which
# STATUS.seq_state reads 7. A goal's value is a formula that sets the figure,
# so the count is held by equal bounds instead.
[[goal]]
figure = "bench_wake_cycles"
min    = 256
max    = 256

# ============================================================================
# Faults
# ============================================================================

# One-line faults of the RTL that every run of the main bench passes, each
# caught by a run of the extra bench (make bench-extra)
[[fault]]
name    = "mbist_count_flag_kept"
patch   = "tests/faults/mbist_count_flag_kept.patch"
command = "make bench-extra"
says    = "FAIL bist_reset"

[[fault]]
name    = "bist_busy_short"
patch   = "tests/faults/bist_busy_short.patch"
command = "make bench-extra"
says    = "FAIL bist_busy"
