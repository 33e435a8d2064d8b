# --------------------------------------------------------------
# txs_top.limits.toml
# Specification limits of the top level
# --------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 44000                       # ceiling: twice the top estimate of 22,000 (tiles are macros here)

[limits]
ir_drop_pct = 1.6                   # top share of 2.4% at full-rate power (3% at 1.25x); the tile takes 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"             # M8 and M9 from 50 um bumps

[power]
macro_mw.fakeram_256x128 = 3.0      # each tap SRAM

[[timing.clock]]
name = "clk"
modes = ["func", "func_sw_off"]
period_ns = 0.6666                  # 1.5 GHz, the speed grade of release 4.0 (1.35 GHz up to release 3.0)
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func", "func_sw_off"]
period_ns = 6.4                     # 156.25 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift 100 MHz
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "sym_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.300]             # adjacent mapper

[[timing.port]]
name = "smp_*"
modes = ["func", "func_sw_off"]
output_ns = [0.0, 0.330]            # subcarrier mixer

[[timing.port]]
name = "mgmt_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[goal]]
figure = "bench_gbaud_per_dimension"  # FIGURE gbaud_per_dimension, workload run; 12 lanes at 1.5 GHz (16.2 up to release 3.0)
min = 18.0

[[goal]]
figure = "bench_latency_cycles"       # FIGURE latency_cycles, port to port, equal in all dimensions
max = 12

[[goal]]
figure = "die_area_um2"               # 2:1 outline from the 72% tile array from release 3.0 (planned 349.92 x 174.96 um)
max = 62800
