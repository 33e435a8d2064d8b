# ============================================================================
# txs_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/txs_top.limits.toml", "signoff/txs_top_common.toml"]
design  = "designs/txs_top.json"

[files]
synth = "build/txs_top/synth.v"
def   = "build/txs_top/final.def"
gds   = "build/txs_top/final.gds"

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
