// ============================================================================
// txs_tile.sv
// One dimension of the transmit shaper
// ============================================================================

module txs_tile #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sym_valid,
  input  logic [2*LANES-1:0] sym_data,
  input  logic [31:0]        tap_data,
  input  logic [1:0]         tap_addr,
  input  logic               tap_write,
  input  logic               tap_swap,
  output logic               smp_valid,
  output logic [8*LANES-1:0] smp_data,
  input  logic               scan_en,
  // Scan inputs are joined to the chains when they are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]         scan_out
);

  logic [8:1]         valid_stage;
  logic [8:1]         swap_stage;
  logic [2*LANES-1:0] symbols;
  logic [3*LANES-1:0] precoded;
  logic [8*LANES-1:0] sample;
  logic [95:0]        shaper_taps;
  logic [95:0]        shaper_taps_triple;
  logic [15:0]        shaper_offset;
  logic [3:0]         shaper_shift;
  logic [35:0]        preemph_booth;
  logic [14:0]        preemph_offset;
  logic [3:0]         preemph_shift;

  // ==========================================================================
  // T1 and the flags of T1 to T8
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      swap_stage  <= '0;
    end else begin
      valid_stage <= {valid_stage[7:1], sym_valid};
      swap_stage  <= {swap_stage[7:1], tap_swap};
    end
  end

  always_ff @(posedge clk) begin
    symbols <= sym_data;
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  txs_precoder #(
    .LANES (LANES)
  ) u_precoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .symbol_valid (valid_stage[1]),
    .symbols      (symbols),
    .precoded     (precoded)
  );

  txs_shaper #(
    .LANES (LANES)
  ) u_shaper (
    .clk            (clk),
    .rst_n          (rst_n),
    .precoded_valid (valid_stage[2]),
    .precoded       (precoded),
    .taps           (shaper_taps),
    .taps_triple    (shaper_taps_triple),
    .offset         (shaper_offset),
    .shift          (shaper_shift),
    .sample         (sample)
  );

  txs_preemph #(
    .LANES (LANES)
  ) u_preemph (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (valid_stage[5]),
    .sample       (sample),
    .booth        (preemph_booth),
    .offset       (preemph_offset),
    .shift        (preemph_shift),
    .smp_data     (smp_data)
  );

  assign smp_valid = valid_stage[8];

  // ==========================================================================
  // Taps
  // ==========================================================================

  txs_tap_regs u_tap_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tap_data           (tap_data),
    .tap_addr           (tap_addr),
    .tap_write          (tap_write),
    .swap_stage         (swap_stage),
    .shaper_taps        (shaper_taps),
    .shaper_taps_triple (shaper_taps_triple),
    .shaper_offset      (shaper_offset),
    .shaper_shift       (shaper_shift),
    .preemph_booth      (preemph_booth),
    .preemph_offset     (preemph_offset),
    .preemph_shift      (preemph_shift)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
