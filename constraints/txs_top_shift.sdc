# ============================================================================
# txs_top_shift.sdc
# Scan shift mode constraints of the top level
# ============================================================================

set_units -time ps -capacitance fF

# Period of the core clock in functional mode: 666.6 ps (1.50015 GHz), the
# speed grade of release 4.0. Shift runs the clocks slower, but the bounds of
# the asynchronous inputs and crossings below keep the functional figure.
set clk_period 666.6

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift holds scan_en high. Through the logic this also opens the clamps,
# enables the clock gate of tiles 4 to 7, releases their reset and holds
# mgmt_sw_off_req low, so every chain shifts with VDD_SW on.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tap SRAM has only a typical view, so it takes 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock ports
# ============================================================================

# The tester holds every port to 3200 ps of the 10 ns shift clock
set core [at_mean_arrival clk]

# Symbol and sample buses
set_input_delay  {*}$core -max 3200 [get_ports sym_*]
set_input_delay  {*}$core -min 0    [get_ports sym_*]
set_output_delay {*}$core -max 3200 [get_ports smp_*]
set_output_delay {*}$core -min 0    [get_ports smp_*]

# Scan chains 0 to 10
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core -max 3200 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 3200 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ============================================================================
# Management clock ports
# ============================================================================

set management [at_mean_arrival mgmt_clk]

# Status reads and regulator request
set_input_delay  {*}$management -max 3200 [get_ports {mgmt_rd_en mgmt_addr*}]
set_input_delay  {*}$management -min 0    [get_ports {mgmt_rd_en mgmt_addr*}]
set_output_delay {*}$management -max 3200 [get_ports {mgmt_rd_data* mgmt_sw_off_req}]
set_output_delay {*}$management -min 0    [get_ports {mgmt_rd_data* mgmt_sw_off_req}]

# Scan chain 11
set_input_delay  {*}$management -max 3200 [get_ports {scan_in[11]}]
set_input_delay  {*}$management -min 0    [get_ports {scan_in[11]}]
set_output_delay {*}$management -max 3200 [get_ports {scan_out[11]}]
set_output_delay {*}$management -min 0    [get_ports {scan_out[11]}]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# The resets and the regulator acknowledge stay asynchronous in shift, since
# their synchronizers are on no chain. They keep the functional bound of one
# core period, and hold has no meaning for an unclocked input.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n mgmt_sw_off_ack}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n mgmt_sw_off_ack}]

# ============================================================================
# Crossings between clk and mgmt_clk
# ============================================================================

# No chain crosses between the clocks, and while scan_en is high every flop
# loads its scan input, so these paths carry nothing in shift. They keep the
# functional bound of one core period, and their hold checks are dropped.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks mgmt_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
