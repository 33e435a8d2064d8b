// ============================================================================
// shaper_cut_miter.sv
// Shaper at five and at two carry-save levels in T3
// ============================================================================

module shaper_cut_miter #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        precoded_valid,
  input  logic [35:0] precoded,
  input  logic [95:0] taps,
  input  logic [95:0] taps_triple,
  input  logic [15:0] offset,
  input  logic [3:0]  shift
);

  localparam int LANES = 12;

  logic [8*LANES-1:0] sample_five;
  logic [8*LANES-1:0] sample_two;
  logic [2:0]         steps = '0;

  txs_shaper #(
    .LANES (LANES)
  ) u_five (
    .clk            (clk),
    .rst_n          (rst_n),
    .precoded_valid (precoded_valid),
    .precoded       (precoded),
    .taps           (taps),
    .taps_triple    (taps_triple),
    .offset         (offset),
    .shift          (shift),
    .sample         (sample_five)
  );

  txs_shaper_two_levels #(
    .LANES (LANES)
  ) u_two (
    .clk            (clk),
    .rst_n          (rst_n),
    .precoded_valid (precoded_valid),
    .precoded       (precoded),
    .taps           (taps),
    .taps_triple    (taps_triple),
    .offset         (offset),
    .shift          (shift),
    .sample         (sample_two)
  );

  // ==========================================================================
  // Reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (steps != 3'd4) begin
      steps <= steps + 3'd1;
    end
  end

  always_comb begin
    if (steps == 3'd0) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Lane sums and samples
  // ==========================================================================

  // The datapath registers have no reset. The history is equal from step 1,
  // partial from step 2, total from step 3 and the sample from step 4.
  //
  // Asserting equal history keeps the induction free of any relation between
  // the two partial registers. Partial, total and lane_sample are refilled
  // from equal history and inputs within three cycles, inside a depth of 4.
  always_comb begin
    if (steps >= 3'd1) begin
      assert (u_five.history == u_two.history);
      assert (u_five.history_words == u_two.history_words);
    end
    if (steps >= 3'd3) begin
      assert (u_five.g_lane[LANE].total == u_two.g_lane[LANE].total);
    end
    if (steps >= 3'd4) begin
      assert (sample_five[8*LANE +: 8] == sample_two[8*LANE +: 8]);
    end
  end

endmodule
