# ============================================================================
# txs_tile_shift.sdc
# Scan shift mode constraints of the tile
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The tester holds scan_en high through shift, which also enables the tap
# clock gates by their test enable
set_case_analysis 1 [get_ports scan_en]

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

# Every port is held to 3200 ps of the 10 ns shift clock, as at the top
set core [at_mean_arrival clk]

# Reset, symbols and tap beats
set_input_delay  {*}$core -max 3200 [get_ports {rst_n sym_* tap_*}]
set_input_delay  {*}$core -min 0    [get_ports {rst_n sym_* tap_*}]

# Samples
set_output_delay {*}$core -max 3200 [get_ports smp_*]
set_output_delay {*}$core -min 0    [get_ports smp_*]

# Scan chains
set_input_delay  {*}$core -max 3200 [get_ports scan_in*]
set_input_delay  {*}$core -min 0    [get_ports scan_in*]
set_output_delay {*}$core -max 3200 [get_ports scan_out*]
set_output_delay {*}$core -min 0    [get_ports scan_out*]
