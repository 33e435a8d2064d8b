# ============================================================================
# txs_top_common.toml
# Sign-off settings shared by the top and its metal fixes
# ============================================================================

# Views and sign-off report of the hardened tile. An early run can point the
# views at those of a placed tile with -D tile_views=FOLDER.
[vars]
tile_views  = "build/txs_tile/views"
tile_report = "build/signoff/txs_tile/report.json"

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
report = "$tile_report"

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

# The window of the tile's configuration, inside the stream of the workload
[power]
workload = "test=workload"
from_ns  = 2250
to_ns    = 3250

# Feed points of each rail on its M9 straps under the 16 um bumps, every
# 4 um along each strap under a pad, as the power grid stage writes them to
# build/txs_top/bumps.toml. make top-sources holds the two equal.
sources.VDD = [
  ["M9", 33.080, 6.640],
  ["M9", 33.080, 9.840],
  ["M9", 33.080, 13.040],
  ["M9", 33.080, 16.240],
  ["M9", 33.080, 19.440],
  ["M9", 33.080, 22.640],
  ["M9", 27.080, 6.640],
  ["M9", 27.080, 9.840],
  ["M9", 27.080, 13.040],
  ["M9", 27.080, 16.240],
  ["M9", 27.080, 19.440],
  ["M9", 27.080, 22.640],
  ["M9", 21.680, 6.640],
  ["M9", 21.680, 9.840],
  ["M9", 21.680, 13.040],
  ["M9", 21.680, 16.240],
  ["M9", 21.680, 19.440],
  ["M9", 21.680, 22.640],
  ["M9", 336.080, 6.640],
  ["M9", 336.080, 9.840],
  ["M9", 336.080, 13.040],
  ["M9", 336.080, 16.240],
  ["M9", 336.080, 19.440],
  ["M9", 336.080, 22.640],
  ["M9", 327.080, 6.640],
  ["M9", 327.080, 9.840],
  ["M9", 327.080, 13.040],
  ["M9", 327.080, 16.240],
  ["M9", 327.080, 19.440],
  ["M9", 327.080, 22.640],
  ["M9", 102.080, 56.640],
  ["M9", 102.080, 59.840],
  ["M9", 102.080, 63.040],
  ["M9", 102.080, 66.240],
  ["M9", 102.080, 69.440],
  ["M9", 102.080, 72.640],
  ["M9", 93.080, 56.640],
  ["M9", 93.080, 59.840],
  ["M9", 93.080, 63.040],
  ["M9", 93.080, 66.240],
  ["M9", 93.080, 69.440],
  ["M9", 93.080, 72.640],
  ["M9", 156.080, 56.640],
  ["M9", 156.080, 59.840],
  ["M9", 156.080, 63.040],
  ["M9", 156.080, 66.240],
  ["M9", 156.080, 69.440],
  ["M9", 156.080, 72.640],
  ["M9", 147.080, 56.640],
  ["M9", 147.080, 59.840],
  ["M9", 147.080, 63.040],
  ["M9", 147.080, 66.240],
  ["M9", 147.080, 69.440],
  ["M9", 147.080, 72.640],
  ["M9", 255.080, 56.640],
  ["M9", 255.080, 59.840],
  ["M9", 255.080, 63.040],
  ["M9", 255.080, 66.240],
  ["M9", 255.080, 69.440],
  ["M9", 255.080, 72.640],
  ["M9", 246.080, 56.640],
  ["M9", 246.080, 59.840],
  ["M9", 246.080, 63.040],
  ["M9", 246.080, 66.240],
  ["M9", 246.080, 69.440],
  ["M9", 246.080, 72.640],
  ["M9", 300.080, 56.640],
  ["M9", 300.080, 59.840],
  ["M9", 300.080, 63.040],
  ["M9", 300.080, 66.240],
  ["M9", 300.080, 69.440],
  ["M9", 300.080, 72.640],
  ["M9", 291.649, 56.640],
  ["M9", 291.649, 59.840],
  ["M9", 291.649, 63.040],
  ["M9", 291.649, 66.240],
  ["M9", 291.649, 69.440],
  ["M9", 291.649, 72.640],
  ["M9", 33.080, 106.640],
  ["M9", 33.080, 109.840],
  ["M9", 33.080, 113.040],
  ["M9", 33.080, 116.240],
  ["M9", 33.080, 119.440],
  ["M9", 33.080, 122.640],
  ["M9", 27.080, 106.640],
  ["M9", 27.080, 109.840],
  ["M9", 27.080, 113.040],
  ["M9", 27.080, 116.240],
  ["M9", 27.080, 119.440],
  ["M9", 27.080, 122.640],
  ["M9", 21.680, 106.640],
  ["M9", 21.680, 109.840],
  ["M9", 21.680, 113.040],
  ["M9", 21.680, 116.240],
  ["M9", 21.680, 119.440],
  ["M9", 21.680, 122.640],
  ["M9", 351.080, 156.640],
  ["M9", 351.080, 159.786],
  ["M9", 351.080, 162.933],
  ["M9", 351.080, 166.080],
]
sources.VDD_SW = [
  ["M9", 81.080, 106.640],
  ["M9", 81.080, 109.840],
  ["M9", 81.080, 113.040],
  ["M9", 81.080, 116.240],
  ["M9", 81.080, 119.440],
  ["M9", 81.080, 122.640],
  ["M9", 72.180, 106.640],
  ["M9", 72.180, 109.840],
  ["M9", 72.180, 113.040],
  ["M9", 72.180, 116.240],
  ["M9", 72.180, 119.440],
  ["M9", 72.180, 122.640],
  ["M9", 180.080, 106.640],
  ["M9", 180.080, 109.840],
  ["M9", 180.080, 113.040],
  ["M9", 180.080, 116.240],
  ["M9", 180.080, 119.440],
  ["M9", 180.080, 122.640],
  ["M9", 171.680, 106.640],
  ["M9", 171.680, 109.840],
  ["M9", 171.680, 113.040],
  ["M9", 171.680, 116.240],
  ["M9", 171.680, 119.440],
  ["M9", 171.680, 122.640],
  ["M9", 234.080, 106.640],
  ["M9", 234.080, 109.840],
  ["M9", 234.080, 113.040],
  ["M9", 234.080, 116.240],
  ["M9", 234.080, 119.440],
  ["M9", 234.080, 122.640],
  ["M9", 225.080, 106.640],
  ["M9", 225.080, 109.840],
  ["M9", 225.080, 113.040],
  ["M9", 225.080, 116.240],
  ["M9", 225.080, 119.440],
  ["M9", 225.080, 122.640],
  ["M9", 333.080, 106.640],
  ["M9", 333.080, 109.840],
  ["M9", 333.080, 113.040],
  ["M9", 333.080, 116.240],
  ["M9", 333.080, 119.440],
  ["M9", 333.080, 122.640],
  ["M9", 324.080, 106.640],
  ["M9", 324.080, 109.840],
  ["M9", 324.080, 113.040],
  ["M9", 324.080, 116.240],
  ["M9", 324.080, 119.440],
  ["M9", 324.080, 122.640],
]
sources.VSS = [
  ["M9", 86.680, 6.640],
  ["M9", 86.680, 9.840],
  ["M9", 86.680, 13.040],
  ["M9", 86.680, 16.240],
  ["M9", 86.680, 19.440],
  ["M9", 86.680, 22.640],
  ["M9", 78.080, 6.640],
  ["M9", 78.080, 9.840],
  ["M9", 78.080, 13.040],
  ["M9", 78.080, 16.240],
  ["M9", 78.080, 19.440],
  ["M9", 78.080, 22.640],
  ["M9", 132.080, 6.640],
  ["M9", 132.080, 9.840],
  ["M9", 132.080, 13.040],
  ["M9", 132.080, 16.240],
  ["M9", 132.080, 19.440],
  ["M9", 132.080, 22.640],
  ["M9", 123.080, 6.640],
  ["M9", 123.080, 9.840],
  ["M9", 123.080, 13.040],
  ["M9", 123.080, 16.240],
  ["M9", 123.080, 19.440],
  ["M9", 123.080, 22.640],
  ["M9", 186.080, 6.640],
  ["M9", 186.080, 9.840],
  ["M9", 186.080, 13.040],
  ["M9", 186.080, 16.240],
  ["M9", 186.080, 19.440],
  ["M9", 186.080, 22.640],
  ["M9", 177.080, 6.640],
  ["M9", 177.080, 9.840],
  ["M9", 177.080, 13.040],
  ["M9", 177.080, 16.240],
  ["M9", 177.080, 19.440],
  ["M9", 177.080, 22.640],
  ["M9", 231.080, 6.640],
  ["M9", 231.080, 9.840],
  ["M9", 231.080, 13.040],
  ["M9", 231.080, 16.240],
  ["M9", 231.080, 19.440],
  ["M9", 231.080, 22.640],
  ["M9", 222.180, 6.640],
  ["M9", 222.180, 9.840],
  ["M9", 222.180, 13.040],
  ["M9", 222.180, 16.240],
  ["M9", 222.180, 19.440],
  ["M9", 222.180, 22.640],
  ["M9", 285.080, 6.640],
  ["M9", 285.080, 9.840],
  ["M9", 285.080, 13.040],
  ["M9", 285.080, 16.240],
  ["M9", 285.080, 19.440],
  ["M9", 285.080, 22.640],
  ["M9", 276.080, 6.640],
  ["M9", 276.080, 9.840],
  ["M9", 276.080, 13.040],
  ["M9", 276.080, 16.240],
  ["M9", 276.080, 19.440],
  ["M9", 276.080, 22.640],
  ["M9", 54.080, 56.640],
  ["M9", 54.080, 59.840],
  ["M9", 54.080, 63.040],
  ["M9", 54.080, 66.240],
  ["M9", 54.080, 69.440],
  ["M9", 54.080, 72.640],
  ["M9", 48.080, 56.640],
  ["M9", 48.080, 59.840],
  ["M9", 48.080, 63.040],
  ["M9", 48.080, 66.240],
  ["M9", 48.080, 69.440],
  ["M9", 48.080, 72.640],
  ["M9", 42.149, 56.640],
  ["M9", 42.149, 59.840],
  ["M9", 42.149, 63.040],
  ["M9", 42.149, 66.240],
  ["M9", 42.149, 69.440],
  ["M9", 42.149, 72.640],
  ["M9", 204.080, 56.640],
  ["M9", 204.080, 59.840],
  ["M9", 204.080, 63.040],
  ["M9", 204.080, 66.240],
  ["M9", 204.080, 69.440],
  ["M9", 204.080, 72.640],
  ["M9", 195.080, 56.640],
  ["M9", 195.080, 59.840],
  ["M9", 195.080, 63.040],
  ["M9", 195.080, 66.240],
  ["M9", 195.080, 69.440],
  ["M9", 195.080, 72.640],
  ["M9", 354.080, 56.640],
  ["M9", 354.080, 59.840],
  ["M9", 354.080, 63.040],
  ["M9", 354.080, 66.240],
  ["M9", 354.080, 69.440],
  ["M9", 354.080, 72.640],
  ["M9", 348.080, 56.640],
  ["M9", 348.080, 59.840],
  ["M9", 348.080, 63.040],
  ["M9", 348.080, 66.240],
  ["M9", 348.080, 69.440],
  ["M9", 348.080, 72.640],
  ["M9", 132.080, 106.640],
  ["M9", 132.080, 109.840],
  ["M9", 132.080, 113.040],
  ["M9", 132.080, 116.240],
  ["M9", 132.080, 119.440],
  ["M9", 132.080, 122.640],
  ["M9", 123.080, 106.640],
  ["M9", 123.080, 109.840],
  ["M9", 123.080, 113.040],
  ["M9", 123.080, 116.240],
  ["M9", 123.080, 119.440],
  ["M9", 123.080, 122.640],
  ["M9", 285.080, 106.640],
  ["M9", 285.080, 109.840],
  ["M9", 285.080, 113.040],
  ["M9", 285.080, 116.240],
  ["M9", 285.080, 119.440],
  ["M9", 285.080, 122.640],
  ["M9", 276.080, 106.640],
  ["M9", 276.080, 109.840],
  ["M9", 276.080, 113.040],
  ["M9", 276.080, 116.240],
  ["M9", 276.080, 119.440],
  ["M9", 276.080, 122.640],
  ["M9", 54.080, 156.640],
  ["M9", 54.080, 160.500],
  ["M9", 54.080, 164.360],
  ["M9", 54.080, 168.220],
  ["M9", 54.080, 172.080],
  ["M9", 48.080, 156.640],
  ["M9", 48.080, 160.500],
  ["M9", 48.080, 164.360],
  ["M9", 48.080, 168.220],
  ["M9", 48.080, 172.080],
  ["M9", 42.149, 156.640],
  ["M9", 42.149, 160.500],
  ["M9", 42.149, 164.360],
  ["M9", 42.149, 168.220],
  ["M9", 42.149, 172.080],
  ["M9", 105.080, 156.640],
  ["M9", 105.080, 160.500],
  ["M9", 105.080, 164.360],
  ["M9", 105.080, 168.220],
  ["M9", 105.080, 172.080],
  ["M9", 96.080, 156.640],
  ["M9", 96.080, 160.500],
  ["M9", 96.080, 164.360],
  ["M9", 96.080, 168.220],
  ["M9", 96.080, 172.080],
  ["M9", 150.080, 156.640],
  ["M9", 150.080, 160.500],
  ["M9", 150.080, 164.360],
  ["M9", 150.080, 168.220],
  ["M9", 150.080, 172.080],
  ["M9", 141.649, 156.640],
  ["M9", 141.649, 160.500],
  ["M9", 141.649, 164.360],
  ["M9", 141.649, 168.220],
  ["M9", 141.649, 172.080],
  ["M9", 204.080, 156.640],
  ["M9", 204.080, 160.500],
  ["M9", 204.080, 164.360],
  ["M9", 204.080, 168.220],
  ["M9", 204.080, 172.080],
  ["M9", 195.080, 156.640],
  ["M9", 195.080, 160.500],
  ["M9", 195.080, 164.360],
  ["M9", 195.080, 168.220],
  ["M9", 195.080, 172.080],
  ["M9", 257.149, 156.640],
  ["M9", 257.149, 160.500],
  ["M9", 257.149, 164.360],
  ["M9", 257.149, 168.220],
  ["M9", 257.149, 172.080],
  ["M9", 249.080, 156.640],
  ["M9", 249.080, 160.500],
  ["M9", 249.080, 164.360],
  ["M9", 249.080, 168.220],
  ["M9", 249.080, 172.080],
  ["M9", 303.080, 156.640],
  ["M9", 303.080, 160.500],
  ["M9", 303.080, 164.360],
  ["M9", 303.080, 168.220],
  ["M9", 303.080, 172.080],
  ["M9", 294.080, 156.640],
  ["M9", 294.080, 160.500],
  ["M9", 294.080, 164.360],
  ["M9", 294.080, 168.220],
  ["M9", 294.080, 172.080],
]
