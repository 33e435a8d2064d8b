# ============================================================================
# txs_tile.toml
# Sign-off configuration of the tile
# ============================================================================

include = "signoff/txs_tile.limits.toml"
design  = "designs/txs_tile.json"

# Folder of the tile's layout. The baseline of release 1.3 points it at that
# release's rebuilt tile with -D tile_build=FOLDER.
[vars]
tile_build = "build/txs_tile"

[files]
synth = "$tile_build/synth.v"
def   = "$tile_build/final.def"
gds   = "$tile_build/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txs_tile_shift.sdc"]

# ============================================================================
# Ports
# ============================================================================

# Each input is driven by a top repeater. Each output sees a top repeater or,
# on tiles 4 to 7, a clamp input, with up to 20 um of wire (about 5 fF).
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port faces a top register across a channel wire of up to 350 um.
# That register and wire take the top's share of the cycle, as in the
# constraints: 460 ps for symbols, 480 ps for scan, 370 ps for the reset and
# the tap beats, which pass logic in the tile ahead of their first register
# (reset gating, the 3h adder, clock gate enables), and 500 ps for outputs.
[[timing.port]]
name     = "sym_*"
modes    = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name     = "tap_*"
modes    = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name      = "*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# The tester holds every port to 3.2 ns of the shift clock.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# ============================================================================
# Macros
# ============================================================================

# The tile is tested where it stands, so the top's SRAMs run in its bench
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement"

# ============================================================================
# Benches
# ============================================================================

# The tile alone, for inputs that the top never drives: beats in the cycles
# after a swap, a reset between the beats of one set, and random beats and
# swaps under traffic.
[[extra_bench]]
top      = "txs_tile_tb"
files    = ["tb/txs_tile_tb.sv"]
plusargs = ["+test=tile_taps"]

# ============================================================================
# Power
# ============================================================================

# Activity is counted over the stream words 128 to 1,477 of the workload run
# at full rate, the words of release 3.0's window (2,250 to 3,250 ns at
# 740.7 ps). At 666.6 ps the stream runs from 2,133.8 to 3,133.7 ns and those
# words fill 2,219 to 3,119 ns (design specification, section 14.5). The
# window is the same at both levels.
[power]
workload = "test=workload"
from_ns  = 2219
to_ns    = 3119
