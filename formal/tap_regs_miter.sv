// ============================================================================
// tap_regs_miter.sv
// Tap registers against a mutant copy, output by output
// ============================================================================

module tap_regs_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] tap_data,
  input  logic [1:0]  tap_addr,
  input  logic        tap_write,
  input  logic [8:1]  swap_stage
);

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
  logic        first = 1'b1;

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

  // Both copies start in reset, as the tile does after power-up
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      // Outputs
      assert (taps_original == taps_mutant);
      assert (triple_original == triple_mutant);
      assert (shaper_offset_original == shaper_offset_mutant);
      assert (shaper_shift_original == shaper_shift_mutant);
      assert (booth_original == booth_mutant);
      assert (preemph_offset_original == preemph_offset_mutant);
      assert (preemph_shift_original == preemph_shift_mutant);

      // Strengthening for the induction: equal shadows, and sums that
      // already follow the shadow taps unless a reload is due
      assert (u_original.shadow_taps == u_mutant.shadow_taps);
      assert (u_original.shadow_taps_triple == u_mutant.shadow_taps_triple);
      assert (u_original.shadow_last_beat == u_mutant.shadow_last_beat);
      assert (u_original.shadow_sums == u_mutant.shadow_sums);
      assert (u_original.sum_pending || u_original.shadow_sums == u_original.shadow_sums_next);
      assert (u_mutant.sum_pending || u_mutant.shadow_sums == u_mutant.shadow_sums_next);
    end
  end

endmodule
