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
from_ns  = 2219
to_ns    = 3119

# Feed points of each rail on its M9 straps under the 16 um bumps, every
# 4 um along each strap under a pad, as the power grid stage writes them to
# build/txs_top/bumps.toml. make top-sources holds the two equal.
sources.VDD = [
  ["M9", 32.520, 4.480],
  ["M9", 32.520, 7.680],
  ["M9", 32.520, 10.880],
  ["M9", 32.520, 14.080],
  ["M9", 32.520, 17.280],
  ["M9", 32.520, 20.480],
  ["M9", 27.080, 4.480],
  ["M9", 27.080, 7.680],
  ["M9", 27.080, 10.880],
  ["M9", 27.080, 14.080],
  ["M9", 27.080, 17.280],
  ["M9", 27.080, 20.480],
  ["M9", 21.080, 4.480],
  ["M9", 21.080, 7.680],
  ["M9", 21.080, 10.880],
  ["M9", 21.080, 14.080],
  ["M9", 21.080, 17.280],
  ["M9", 21.080, 20.480],
  ["M9", 324.080, 4.480],
  ["M9", 324.080, 7.680],
  ["M9", 324.080, 10.880],
  ["M9", 324.080, 14.080],
  ["M9", 324.080, 17.280],
  ["M9", 324.080, 20.480],
  ["M9", 98.410, 54.480],
  ["M9", 98.410, 57.680],
  ["M9", 98.410, 60.880],
  ["M9", 98.410, 64.080],
  ["M9", 98.410, 67.280],
  ["M9", 98.410, 70.480],
  ["M9", 90.080, 54.480],
  ["M9", 90.080, 57.680],
  ["M9", 90.080, 60.880],
  ["M9", 90.080, 64.080],
  ["M9", 90.080, 67.280],
  ["M9", 90.080, 70.480],
  ["M9", 144.080, 54.480],
  ["M9", 144.080, 57.680],
  ["M9", 144.080, 60.880],
  ["M9", 144.080, 64.080],
  ["M9", 144.080, 67.280],
  ["M9", 144.080, 70.480],
  ["M9", 135.080, 54.480],
  ["M9", 135.080, 57.680],
  ["M9", 135.080, 60.880],
  ["M9", 135.080, 64.080],
  ["M9", 135.080, 67.280],
  ["M9", 135.080, 70.480],
  ["M9", 243.080, 54.480],
  ["M9", 243.080, 57.680],
  ["M9", 243.080, 60.880],
  ["M9", 243.080, 64.080],
  ["M9", 243.080, 67.280],
  ["M9", 243.080, 70.480],
  ["M9", 234.080, 54.480],
  ["M9", 234.080, 57.680],
  ["M9", 234.080, 60.880],
  ["M9", 234.080, 64.080],
  ["M9", 234.080, 67.280],
  ["M9", 234.080, 70.480],
  ["M9", 297.080, 54.480],
  ["M9", 297.080, 57.680],
  ["M9", 297.080, 60.880],
  ["M9", 297.080, 64.080],
  ["M9", 297.080, 67.280],
  ["M9", 297.080, 70.480],
  ["M9", 288.080, 54.480],
  ["M9", 288.080, 57.680],
  ["M9", 288.080, 60.880],
  ["M9", 288.080, 64.080],
  ["M9", 288.080, 67.280],
  ["M9", 288.080, 70.480],
  ["M9", 32.520, 104.480],
  ["M9", 32.520, 107.680],
  ["M9", 32.520, 110.880],
  ["M9", 32.520, 114.080],
  ["M9", 32.520, 117.280],
  ["M9", 32.520, 120.480],
  ["M9", 27.080, 104.480],
  ["M9", 27.080, 107.680],
  ["M9", 27.080, 110.880],
  ["M9", 27.080, 114.080],
  ["M9", 27.080, 117.280],
  ["M9", 27.080, 120.480],
  ["M9", 21.080, 104.480],
  ["M9", 21.080, 107.680],
  ["M9", 21.080, 110.880],
  ["M9", 21.080, 114.080],
  ["M9", 21.080, 117.280],
  ["M9", 21.080, 120.480],
  ["M9", 342.080, 154.480],
  ["M9", 342.080, 157.346],
  ["M9", 342.080, 160.213],
  ["M9", 342.080, 163.080],
  ["M9", 336.080, 154.480],
  ["M9", 336.080, 157.346],
  ["M9", 336.080, 160.213],
  ["M9", 336.080, 163.080],
]
sources.VDD_SW = [
  ["M9", 78.080, 104.480],
  ["M9", 78.080, 107.680],
  ["M9", 78.080, 110.880],
  ["M9", 78.080, 114.080],
  ["M9", 78.080, 117.280],
  ["M9", 78.080, 120.480],
  ["M9", 69.080, 104.480],
  ["M9", 69.080, 107.680],
  ["M9", 69.080, 110.880],
  ["M9", 69.080, 114.080],
  ["M9", 69.080, 117.280],
  ["M9", 69.080, 120.480],
  ["M9", 177.080, 104.480],
  ["M9", 177.080, 107.680],
  ["M9", 177.080, 110.880],
  ["M9", 177.080, 114.080],
  ["M9", 177.080, 117.280],
  ["M9", 177.080, 120.480],
  ["M9", 168.080, 104.480],
  ["M9", 168.080, 107.680],
  ["M9", 168.080, 110.880],
  ["M9", 168.080, 114.080],
  ["M9", 168.080, 117.280],
  ["M9", 168.080, 120.480],
  ["M9", 231.080, 104.480],
  ["M9", 231.080, 107.680],
  ["M9", 231.080, 110.880],
  ["M9", 231.080, 114.080],
  ["M9", 231.080, 117.280],
  ["M9", 231.080, 120.480],
  ["M9", 222.080, 104.480],
  ["M9", 222.080, 107.680],
  ["M9", 222.080, 110.880],
  ["M9", 222.080, 114.080],
  ["M9", 222.080, 117.280],
  ["M9", 222.080, 120.480],
  ["M9", 330.080, 104.480],
  ["M9", 330.080, 107.680],
  ["M9", 330.080, 110.880],
  ["M9", 330.080, 114.080],
  ["M9", 330.080, 117.280],
  ["M9", 330.080, 120.480],
  ["M9", 321.080, 104.480],
  ["M9", 321.080, 107.680],
  ["M9", 321.080, 110.880],
  ["M9", 321.080, 114.080],
  ["M9", 321.080, 117.280],
  ["M9", 321.080, 120.480],
]
sources.VSS = [
  ["M9", 75.080, 5.080],
  ["M9", 75.080, 8.930],
  ["M9", 75.080, 12.780],
  ["M9", 75.080, 16.630],
  ["M9", 75.080, 20.480],
  ["M9", 67.020, 5.080],
  ["M9", 67.020, 8.930],
  ["M9", 67.020, 12.780],
  ["M9", 67.020, 16.630],
  ["M9", 67.020, 20.480],
  ["M9", 129.080, 5.080],
  ["M9", 129.080, 8.930],
  ["M9", 129.080, 12.780],
  ["M9", 129.080, 16.630],
  ["M9", 129.080, 20.480],
  ["M9", 120.080, 5.080],
  ["M9", 120.080, 8.930],
  ["M9", 120.080, 12.780],
  ["M9", 120.080, 16.630],
  ["M9", 120.080, 20.480],
  ["M9", 182.520, 5.080],
  ["M9", 182.520, 8.930],
  ["M9", 182.520, 12.780],
  ["M9", 182.520, 16.630],
  ["M9", 182.520, 20.480],
  ["M9", 174.080, 5.080],
  ["M9", 174.080, 8.930],
  ["M9", 174.080, 12.780],
  ["M9", 174.080, 16.630],
  ["M9", 174.080, 20.480],
  ["M9", 228.080, 5.080],
  ["M9", 228.080, 8.930],
  ["M9", 228.080, 12.780],
  ["M9", 228.080, 16.630],
  ["M9", 228.080, 20.480],
  ["M9", 219.080, 5.080],
  ["M9", 219.080, 8.930],
  ["M9", 219.080, 12.780],
  ["M9", 219.080, 16.630],
  ["M9", 219.080, 20.480],
  ["M9", 282.020, 5.080],
  ["M9", 282.020, 8.930],
  ["M9", 282.020, 12.780],
  ["M9", 282.020, 16.630],
  ["M9", 282.020, 20.480],
  ["M9", 273.080, 5.080],
  ["M9", 273.080, 8.930],
  ["M9", 273.080, 12.780],
  ["M9", 273.080, 16.630],
  ["M9", 273.080, 20.480],
  ["M9", 47.910, 54.480],
  ["M9", 47.910, 57.680],
  ["M9", 47.910, 60.880],
  ["M9", 47.910, 64.080],
  ["M9", 47.910, 67.280],
  ["M9", 47.910, 70.480],
  ["M9", 42.080, 54.480],
  ["M9", 42.080, 57.680],
  ["M9", 42.080, 60.880],
  ["M9", 42.080, 64.080],
  ["M9", 42.080, 67.280],
  ["M9", 42.080, 70.480],
  ["M9", 36.080, 54.480],
  ["M9", 36.080, 57.680],
  ["M9", 36.080, 60.880],
  ["M9", 36.080, 64.080],
  ["M9", 36.080, 67.280],
  ["M9", 36.080, 70.480],
  ["M9", 192.080, 54.480],
  ["M9", 192.080, 57.680],
  ["M9", 192.080, 60.880],
  ["M9", 192.080, 64.080],
  ["M9", 192.080, 67.280],
  ["M9", 192.080, 70.480],
  ["M9", 183.410, 54.480],
  ["M9", 183.410, 57.680],
  ["M9", 183.410, 60.880],
  ["M9", 183.410, 64.080],
  ["M9", 183.410, 67.280],
  ["M9", 183.410, 70.480],
  ["M9", 345.080, 54.480],
  ["M9", 345.080, 57.680],
  ["M9", 345.080, 60.880],
  ["M9", 345.080, 64.080],
  ["M9", 345.080, 67.280],
  ["M9", 345.080, 70.480],
  ["M9", 339.080, 54.480],
  ["M9", 339.080, 57.680],
  ["M9", 339.080, 60.880],
  ["M9", 339.080, 64.080],
  ["M9", 339.080, 67.280],
  ["M9", 339.080, 70.480],
  ["M9", 129.080, 104.480],
  ["M9", 129.080, 107.680],
  ["M9", 129.080, 110.880],
  ["M9", 129.080, 114.080],
  ["M9", 129.080, 117.280],
  ["M9", 129.080, 120.480],
  ["M9", 120.080, 104.480],
  ["M9", 120.080, 107.680],
  ["M9", 120.080, 110.880],
  ["M9", 120.080, 114.080],
  ["M9", 120.080, 117.280],
  ["M9", 120.080, 120.480],
  ["M9", 282.020, 104.480],
  ["M9", 282.020, 107.680],
  ["M9", 282.020, 110.880],
  ["M9", 282.020, 114.080],
  ["M9", 282.020, 117.280],
  ["M9", 282.020, 120.480],
  ["M9", 273.080, 104.480],
  ["M9", 273.080, 107.680],
  ["M9", 273.080, 110.880],
  ["M9", 273.080, 114.080],
  ["M9", 273.080, 117.280],
  ["M9", 273.080, 120.480],
  ["M9", 47.910, 154.480],
  ["M9", 47.910, 158.346],
  ["M9", 47.910, 162.213],
  ["M9", 47.910, 166.080],
  ["M9", 42.080, 154.480],
  ["M9", 42.080, 158.346],
  ["M9", 42.080, 162.213],
  ["M9", 42.080, 166.080],
  ["M9", 36.080, 154.480],
  ["M9", 36.080, 158.346],
  ["M9", 36.080, 162.213],
  ["M9", 36.080, 166.080],
  ["M9", 93.080, 154.480],
  ["M9", 93.080, 158.346],
  ["M9", 93.080, 162.213],
  ["M9", 93.080, 166.080],
  ["M9", 84.080, 154.480],
  ["M9", 84.080, 158.346],
  ["M9", 84.080, 162.213],
  ["M9", 84.080, 166.080],
  ["M9", 147.080, 154.480],
  ["M9", 147.080, 158.346],
  ["M9", 147.080, 162.213],
  ["M9", 147.080, 166.080],
  ["M9", 138.080, 154.480],
  ["M9", 138.080, 158.346],
  ["M9", 138.080, 162.213],
  ["M9", 138.080, 166.080],
  ["M9", 192.080, 154.480],
  ["M9", 192.080, 158.346],
  ["M9", 192.080, 162.213],
  ["M9", 192.080, 166.080],
  ["M9", 183.410, 154.480],
  ["M9", 183.410, 158.346],
  ["M9", 183.410, 162.213],
  ["M9", 183.410, 166.080],
  ["M9", 246.080, 154.480],
  ["M9", 246.080, 158.346],
  ["M9", 246.080, 162.213],
  ["M9", 246.080, 166.080],
  ["M9", 237.080, 154.480],
  ["M9", 237.080, 158.346],
  ["M9", 237.080, 162.213],
  ["M9", 237.080, 166.080],
  ["M9", 291.080, 154.480],
  ["M9", 291.080, 158.346],
  ["M9", 291.080, 162.213],
  ["M9", 291.080, 166.080],
  ["M9", 282.910, 154.480],
  ["M9", 282.910, 158.346],
  ["M9", 282.910, 162.213],
  ["M9", 282.910, 166.080],
]
