# ============================================================================
# txs_tile_func.sdc
# Functional mode constraints of the tile
# ============================================================================

set_units -time ps -capacitance fF

# Period of the core clock: 666.6 ps (1.50015 GHz), the speed grade of
# release 4.0. Every figure below that follows the period is derived from it.
set clk_period 666.6

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is timed in its own mode, so scan flops capture functional data here
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports
# ============================================================================

# Every port faces a top register across a channel wire. Each input delay is
# the top's share of the cycle, for that register and wire, and the tile has
# the rest. The shares at 666.6 ps follow from what each side used across
# each crossing (design specification, section 14.2).
set core [at_mean_arrival clk]

# Symbols from the top
set_input_delay  {*}$core -max 460 [get_ports sym_*]
set_input_delay  {*}$core -min 0   [get_ports sym_*]

# The reset passes the gating of every register that it clears, and a tap
# beat passes the 3h adder or a clock gate's enable, whose gate the tree
# clocks about 130 ps before the registers, so these keep the most of the
# cycle in the tile.
set_input_delay  {*}$core -max 370 [get_ports {rst_n tap_*}]
set_input_delay  {*}$core -min 0   [get_ports {rst_n tap_*}]

# Samples to the top
set_output_delay {*}$core -max 500 [get_ports smp_*]
set_output_delay {*}$core -min 0   [get_ports smp_*]

# Scan chains
set_input_delay  {*}$core -max 480 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
