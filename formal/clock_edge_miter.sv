// ============================================================================
// clock_edge_miter.sv
// Tap registers against a copy with one gate on the falling edge
// ============================================================================

module clock_edge_miter (
  (* gclk *)
  input logic        formal_clock,
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [31:0] tap_data,
  input logic [1:0]  tap_addr,
  input logic        tap_write,
  input logic        tap_swap
);

  logic [8:1]  swap_stage;
  logic [95:0] taps_original;
  logic [95:0] taps_mutant;
  logic [95:0] triple_original;
  logic [95:0] triple_mutant;
  logic [15:0] shaper_offset_original;
  logic [15:0] shaper_offset_mutant;
  logic [3:0]  shaper_shift_original;
  logic [3:0]  shaper_shift_mutant;
  logic [35:0] booth_original;
  logic [35:0] booth_mutant;
  logic [14:0] preemph_offset_original;
  logic [14:0] preemph_offset_mutant;
  logic [3:0]  preemph_shift_original;
  logic [3:0]  preemph_shift_mutant;
  logic [3:0]  steps = '0;

  // Swap flags as txs_tile keeps them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_stage <= '0;
    end else begin
      swap_stage <= {swap_stage[7:1], tap_swap};
    end
  end

  txs_tap_regs u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tap_data           (tap_data),
    .tap_addr           (tap_addr),
    .tap_write          (tap_write),
    .swap_stage         (swap_stage),
    .shaper_taps        (taps_original),
    .shaper_taps_triple (triple_original),
    .shaper_offset      (shaper_offset_original),
    .shaper_shift       (shaper_shift_original),
    .preemph_booth      (booth_original),
    .preemph_offset     (preemph_offset_original),
    .preemph_shift      (preemph_shift_original)
  );

  txs_tap_regs_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tap_data           (tap_data),
    .tap_addr           (tap_addr),
    .tap_write          (tap_write),
    .swap_stage         (swap_stage),
    .shaper_taps        (taps_mutant),
    .shaper_taps_triple (triple_mutant),
    .shaper_offset      (shaper_offset_mutant),
    .shaper_shift       (shaper_shift_mutant),
    .preemph_booth      (booth_mutant),
    .preemph_offset     (preemph_offset_mutant),
    .preemph_shift      (preemph_shift_mutant)
  );

  // ==========================================================================
  // Clock and inputs
  // ==========================================================================

  // One solver step is half a clock period, a cycle of formal_clock. Inputs
  // come from registers of the top on the rising edge, so they change only in
  // a step where clk rises.
  logic        clk_before;
  logic        rst_n_before;
  logic [35:0] taps_in_before;
  logic        tap_swap_before;
  logic        rising;

  always_ff @(posedge formal_clock) begin
    if (steps != 4'hf) begin
      steps <= steps + 4'd1;
    end
    clk_before      <= clk;
    rst_n_before    <= rst_n;
    taps_in_before  <= {tap_write, tap_addr, tap_data, 1'b0};
    tap_swap_before <= tap_swap;
  end

  assign rising = clk & ~clk_before;

  always_comb begin
    assume (!scan_en);
    if (steps != 0) begin
      assume (clk != clk_before);
      if (!rising) begin
        assume (rst_n == rst_n_before);
        assume ({tap_write, tap_addr, tap_data, 1'b0} == taps_in_before);
        assume (tap_swap == tap_swap_before);
      end
    end
    if (steps < 4'd4) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    if (steps >= 4'd4) begin
      assert (taps_original == taps_mutant);
      assert (triple_original == triple_mutant);
      assert (shaper_offset_original == shaper_offset_mutant);
      assert (shaper_shift_original == shaper_shift_mutant);
      assert (booth_original == booth_mutant);
      assert (preemph_offset_original == preemph_offset_mutant);
      assert (preemph_shift_original == preemph_shift_mutant);

      // Strengthening: in the high phase both copies hold the same shadows
      if (clk) begin
        assert (u_original.shadow_taps == u_mutant.shadow_taps);
        assert (u_original.shadow_taps_triple == u_mutant.shadow_taps_triple);
        assert (u_original.shadow_last_beat == u_mutant.shadow_last_beat);
        assert (u_original.sum_pending == u_mutant.sum_pending);
        assert (u_original.sum_pending || u_original.shadow_sums == u_mutant.shadow_sums);
      end
    end
  end

endmodule
