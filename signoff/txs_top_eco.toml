# ============================================================================
# txs_top_eco.toml
# Sign-off configuration of the top after metal fix 1.3
# ============================================================================

include = ["signoff/txs_top_eco.limits.toml", "signoff/txs_top_common.toml"]
design  = "designs/txs_top_eco.json"

# The fix script writes the database and DEF together. Sign-off reads the
# DEF, because its OpenROAD refuses the database schema of the layout tool.
[files]
synth = "build/txs_top_eco/synth/synth.v"
def   = "build/txs_top_eco/final.def"
gds   = "build/txs_top_eco/final.gds"

# ============================================================================
# Frozen base
# ============================================================================

# The rebuilt release 1.2 top, which make release-check proves byte-equal to
# the release run. Its DEF stands for the database, as in [files].
[frozen]
start  = "build/txs_top/final.def"
keep   = [
  "base_layers",    # masks below V1 are made: cells, fill and their sites stay
  "placement",      # the used spare is taken where it stands
  "clock_tree",     # both edits are on mgmt_clk data paths and ties, off every clock net
  "ports",          # the interface of release 1.2
  "pins",           # the parent floorplan takes the 1.2 abstract unchanged
  "pin_order",      # as pins
  "outline",        # as pins
]
# Only the layers above the top's last routing layer (M7), which carry the
# supply straps and the bump feeds. A fix may reroute signal nets on V1 to
# M7, so those layers stay off this list. The project's change list holds
# the supply nets on every layer.
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only fix of release 1.2: signal wires and vias from V1 to M7 change, nothing else of the base"

# ============================================================================
# Goals of the fix
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# FIGURE wake_cycles of the bench, the consecutive mgmt_clk cycles in which
# STATUS.seq_state reads 7. A goal's value is a formula that sets the figure,
# so the count is held by equal bounds instead.
[[goal]]
figure = "bench_wake_cycles"
min    = 256
max    = 256
