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
