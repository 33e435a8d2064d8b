# --------------------------------------------------------------
# txs_tile.limits.toml
# Specification limits of the tile
# --------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 70000                       # ceiling: twice the tile estimate of 35,000

[limits]
ir_drop_pct = 0.8                   # tile share of 2.4% at full-rate power (3% at 1.25x); the top takes 1.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6666                  # 1.5 GHz, the speed grade of release 4.0 (1.35 GHz up to release 3.0)
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift 100 MHz
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "bench_gbaud_per_dimension"  # FIGURE gbaud_per_dimension, workload run; 12 lanes at 1.5 GHz (16.2 up to release 3.0)
min = 18.0

[[goal]]
figure = "die_area_um2"               # outline at 72% placed utilization from release 3.0 (planned 61.992 x 60.480 um)
max = 3800
