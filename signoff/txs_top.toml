# ============================================================================
# txs_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/txs_top.limits.toml"
design  = "designs/txs_top.json"

# Views of the hardened tile. An early run can point this at views of a
# placed tile with -D tile_views=FOLDER.
[vars]
tile_views = "build/txs_tile/views"

[files]
synth = "build/txs_top/synth.v"
def   = "build/txs_top/final.def"
gds   = "build/txs_top/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txs_top_func.sdc"]

# Functional constraints with the clamps of tiles 4 to 7 held shut
[[mode]]
name = "func_sw_off"
sdc  = ["constraints/txs_top_func.sdc", "constraints/txs_top_func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txs_top_shift.sdc"]

# ============================================================================
# Ports
# ============================================================================

# Each input is driven by an output buffer of the mapper, the management
# controller or the tester. Each output drives a buffer input of the mixer or
# the controller over about 20 um of wire (about 5 fF).
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports carry nothing while scan_en is low. In the functional modes they
# are held to a nominal 100 ps on the clock of their chain (chain 11 on
# mgmt_clk, the others on clk), and in shift to the tester's budget.
[[timing.port]]
name     = "scan_in"
modes    = ["func", "func_sw_off"]
input_ns = [0.0, 0.1]

[[timing.port]]
name      = "scan_out"
modes     = ["func", "func_sw_off"]
output_ns = [0.0, 0.1]

# The tester holds every port to 3.2 ns of the shift clock.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "txs_tile"
lef  = "$tile_views/txs_tile.lef"
gds  = "$tile_views/txs_tile.gds"
lib  = { slow = "$tile_views/txs_tile_SS.lib", typical = "$tile_views/txs_tile_TT.lib", fast = "$tile_views/txs_tile_FF.lib" }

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
reason = "flops of the top are swapped for scan flops after the floorplan and stitched after placement"

# ============================================================================
# Crossings
# ============================================================================

# Asynchronous pins
[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
reason = "reset pins, asynchronous outside, each sampled by a two-flop synchronizer of its own clock (u_core_reset_sync, u_mgmt_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["mgmt_sw_off_ack"]
reason = "regulator acknowledge, asynchronous outside, sampled by u_power_seq.u_sync_ack on mgmt_clk"

# Sequencer to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_power_seq.release_flag", "u_power_seq.active_flag", "u_power_seq.clock_enable", "u_power_seq.unreset", "u_power_seq.reload_request"]
reason = "sequencer levels, each from a flop of its own, into two-flop synchronizers on clk. Release and active never change in the same cycle."

# Core to sequencer
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.u_sync.stage2", "u_decoder.mode_request", "u_tap_engine.reload_done"]
reason = "synchronized core reset, commanded mode and reload end, each a level from a flop of its own, into two-flop synchronizers on mgmt_clk"

# Status copy
[[crossing]]
scheme = "synchroniser"
from   = ["u_status.status_request", "u_status.status_acknowledge"]
reason = "request and acknowledge of the four-phase status handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_status.core_snapshot"]
reason = "the snapshot is held while the request is high, and the clock gate of the copy opens only on the synchronized request"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "txs_power_seq"
text   = ["default: begin"]
reason = "the state register holds only the ten codes 0 to 9, which the case lists, so no input reaches the default"

[[coverage.exclude]]
module = "txs_tap_engine"
text   = ["default: begin"]
reason = "the reload state holds only the seven listed codes, so no input reaches the default"

[[coverage.exclude]]
module = "txs_tap_engine"
text   = ["end else if (reload_count == GAP_END) begin"]
reason = "the gap follows a reload of the active set. A SWAP sets the active record only from a set shadow record, and only a core reset empties that record again, so the shadow set is always loaded from the gap and the gap never runs to its end"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# Feed points of each rail on the M9 straps under its 16 um bumps, at the
# middle and both ends of each strap under the pad, as the power grid stage
# writes them to build/txs_top/bumps.toml. make top-sources holds the two
# equal.
sources.VDD = [
  ["M9", 35.480, 31.640],
  ["M9", 35.480, 39.640],
  ["M9", 35.480, 47.640],
  ["M9", 24.680, 31.640],
  ["M9", 24.680, 39.640],
  ["M9", 24.680, 47.640],
  ["M9", 132.680, 31.640],
  ["M9", 132.680, 39.640],
  ["M9", 132.680, 47.640],
  ["M9", 121.980, 31.640],
  ["M9", 121.980, 39.640],
  ["M9", 121.980, 47.640],
  ["M9", 229.880, 31.640],
  ["M9", 229.880, 39.640],
  ["M9", 229.880, 47.640],
  ["M9", 337.180, 31.640],
  ["M9", 337.180, 39.640],
  ["M9", 337.180, 47.640],
  ["M9", 327.080, 31.640],
  ["M9", 327.080, 39.640],
  ["M9", 327.080, 47.640],
  ["M9", 78.680, 81.640],
  ["M9", 78.680, 85.960],
  ["M9", 78.680, 90.280],
  ["M9", 186.580, 81.640],
  ["M9", 186.580, 85.960],
  ["M9", 186.580, 90.280],
  ["M9", 175.880, 81.640],
  ["M9", 175.880, 85.960],
  ["M9", 175.880, 90.280],
  ["M9", 283.880, 81.640],
  ["M9", 283.880, 85.960],
  ["M9", 283.880, 90.280],
  ["M9", 273.080, 81.640],
  ["M9", 273.080, 85.960],
  ["M9", 273.080, 90.280],
  ["M9", 35.480, 131.640],
  ["M9", 35.480, 139.640],
  ["M9", 35.480, 147.640],
  ["M9", 24.680, 131.640],
  ["M9", 24.680, 139.640],
  ["M9", 24.680, 147.640],
]
sources.VDD_SW = [
  ["M9", 87.224, 131.640],
  ["M9", 87.224, 139.640],
  ["M9", 87.224, 147.640],
  ["M9", 77.168, 131.640],
  ["M9", 77.168, 139.640],
  ["M9", 77.168, 147.640],
  ["M9", 180.416, 131.640],
  ["M9", 180.416, 139.640],
  ["M9", 180.416, 147.640],
  ["M9", 229.664, 131.640],
  ["M9", 229.664, 139.640],
  ["M9", 229.664, 147.640],
  ["M9", 278.912, 131.640],
  ["M9", 278.912, 139.640],
  ["M9", 278.912, 147.640],
]
sources.VSS = [
  ["M9", 84.080, 31.640],
  ["M9", 84.080, 39.640],
  ["M9", 84.080, 47.640],
  ["M9", 73.280, 31.640],
  ["M9", 73.280, 39.640],
  ["M9", 73.280, 47.640],
  ["M9", 181.280, 31.640],
  ["M9", 181.280, 39.640],
  ["M9", 181.280, 47.640],
  ["M9", 278.480, 31.640],
  ["M9", 278.480, 39.640],
  ["M9", 278.480, 47.640],
  ["M9", 30.080, 81.640],
  ["M9", 30.080, 89.640],
  ["M9", 30.080, 97.640],
  ["M9", 127.280, 81.640],
  ["M9", 127.280, 87.760],
  ["M9", 127.280, 93.880],
  ["M9", 235.280, 81.640],
  ["M9", 235.280, 87.760],
  ["M9", 235.280, 93.880],
  ["M9", 224.480, 81.640],
  ["M9", 224.480, 87.760],
  ["M9", 224.480, 93.880],
  ["M9", 332.480, 81.640],
  ["M9", 332.480, 87.760],
  ["M9", 332.480, 93.880],
  ["M9", 321.880, 81.640],
  ["M9", 321.880, 87.760],
  ["M9", 321.880, 93.880],
  ["M9", 125.768, 131.640],
  ["M9", 125.768, 139.640],
  ["M9", 125.768, 147.640],
  ["M9", 327.512, 131.640],
  ["M9", 327.512, 139.640],
  ["M9", 327.512, 147.640],
]
