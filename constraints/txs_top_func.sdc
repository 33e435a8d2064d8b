# ============================================================================
# txs_top_func.sdc
# Functional mode constraints of the top level
# ============================================================================

set_units -time ps -capacitance fF

# Period of the core clock: 666.6 ps (1.50015 GHz), the speed grade of
# release 4.0. Every figure below that follows the period is derived from it.
set clk_period 666.6

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name mgmt_clk -period 6400  [get_ports mgmt_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is timed in its own mode, so scan flops capture functional data here
set_case_analysis 0 [get_ports scan_en]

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

set core [at_mean_arrival clk]

# Symbol bus from the mapper
set_input_delay  {*}$core -max 300 [get_ports sym_*]
set_input_delay  {*}$core -min 0   [get_ports sym_*]

# Sample bus to the mixer
set_output_delay {*}$core -max 330 [get_ports smp_*]
set_output_delay {*}$core -min 0   [get_ports smp_*]

# Scan chains 0 to 10. The scan ports carry nothing while scan_en is low, so
# they take a nominal 100 ps here, which keeps their paths bounded, and the
# tester's budget in shift.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core -max 100 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ============================================================================
# Management clock ports
# ============================================================================

set management [at_mean_arrival mgmt_clk]

# Status reads and regulator request
set_input_delay  {*}$management -max 3200 [get_ports {mgmt_rd_en mgmt_addr*}]
set_input_delay  {*}$management -min 0    [get_ports {mgmt_rd_en mgmt_addr*}]
set_output_delay {*}$management -max 3200 [get_ports {mgmt_rd_data* mgmt_sw_off_req}]
set_output_delay {*}$management -min 0    [get_ports {mgmt_rd_data* mgmt_sw_off_req}]

# Scan chain 11, nominal as chains 0 to 10
set_input_delay  {*}$management -max 100 [get_ports {scan_in[11]}]
set_input_delay  {*}$management -min 0   [get_ports {scan_in[11]}]
set_output_delay {*}$management -max 100 [get_ports {scan_out[11]}]
set_output_delay {*}$management -min 0   [get_ports {scan_out[11]}]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Both resets and the regulator acknowledge enter two-flop synchronizers.
# Their wires are bounded to one core period so that the synchronizer latency
# stays within one cycle, and hold has no meaning for an unclocked input.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n mgmt_sw_off_ack}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n mgmt_sw_off_ack}]

# ============================================================================
# Crossings between clk and mgmt_clk
# ============================================================================

# Every crossing passes a synchronizer or is data held under a request and
# acknowledge handshake. One core period bounds it, so held data settles
# before its request is seen through two synchronizer stages. Hold between
# the unrelated clocks has no meaning.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks mgmt_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
