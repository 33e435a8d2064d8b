# --------------------------------------------------------------
# txs_top_eco.limits.toml
# Specification limits of the top after a metal-only fix
# --------------------------------------------------------------

# A fix of the released top keeps every limit of the top
include = "signoff/txs_top.limits.toml"
