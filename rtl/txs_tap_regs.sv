// ============================================================================
// txs_tap_regs.sv
// Shadow and active tap registers of one tile
// ============================================================================

module txs_tap_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  tap_data,
  input  logic [1:0]   tap_addr,
  input  logic         tap_write,
  input  logic [8:1]   swap_stage,
  output logic [95:0]  shaper_taps,
  output logic [95:0]  shaper_taps_triple,
  output logic [15:0]  shaper_offset,
  output logic [3:0]   shaper_shift,
  output logic [35:0]  preemph_booth,
  output logic [14:0]  preemph_offset,
  output logic [3:0]   preemph_shift
);

  // Radix-4 Booth digits of a tap, each {negative, two, one}
  function automatic logic [11:0] booth_code(logic [7:0] tap);
    logic [8:0] window;
    logic [2:0] bits;
    window = {tap, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      bits = window[2*digit +: 3];
      booth_code[3*digit]     = bits[1] ^ bits[0];
      booth_code[3*digit + 1] = bits == 3'b100 || bits == 3'b011;
      booth_code[3*digit + 2] = bits[2] && !(bits[1] && bits[0]);
    end
  endfunction

  // The +1 of each negative digit at its weight 4^j
  function automatic logic [14:0] booth_correction(logic [11:0] code);
    booth_correction = '0;
    for (int digit = 0; digit < 4; digit++) begin
      booth_correction[2*digit] = code[3*digit + 2];
    end
  endfunction

  logic [3:0]       beat_write;
  logic             swap_pending;
  logic             sum_pending;
  logic [95:0]      shadow_taps;
  logic [95:0]      shadow_taps_triple;
  logic [31:0]      shadow_last_beat;
  logic [2:0][11:0] shadow_sums;
  logic [2:0][11:0] shadow_sums_next;
  logic [23:0]      shadow_preemph_taps;
  logic [3:0]       shadow_shaper_shift;
  logic [3:0]       shadow_preemph_shift;
  logic [15:0]      shaper_offset_next;
  logic [35:0]      preemph_booth_next;
  logic [14:0]      preemph_offset_next;

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  // Writes ignored while a swap flag is in the pipeline
  assign swap_pending = |swap_stage;

  for (genvar beat = 0; beat < 4; beat++) begin : g_write
    assign beat_write[beat] = tap_write && tap_addr == 2'(beat) && !swap_pending;
  end

  // Beats 0 to 2: h and 3 h. Bit 0 and the sign of 3 h are those of h, so only bits 8 to 1
  // of 3 h are held.
  for (genvar beat = 0; beat < 3; beat++) begin : g_tap_beat
    logic [31:0] taps_triple;

    for (genvar index = 0; index < 4; index++) begin : g_tap
      logic [7:0] tap;

      assign tap                       = tap_data[8*index +: 8];
      assign taps_triple[8*index +: 8] = 8'(({tap[7], tap} + {tap, 1'b0}) >> 1);
    end

    txs_gated_register #(
      .WIDTH (64)
    ) u_shadow (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (beat_write[beat]),
      .d       ({taps_triple, tap_data}),
      .q       ({shadow_taps_triple[32*beat +: 32], shadow_taps[32*beat +: 32]})
    );
  end

  // Beat 3: c, s and p
  txs_gated_register #(
    .WIDTH (32)
  ) u_shadow_last_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (beat_write[3]),
    .d       (tap_data),
    .q       (shadow_last_beat)
  );

  assign shadow_preemph_taps  = shadow_last_beat[23:0];
  assign shadow_shaper_shift  = shadow_last_beat[27:24];
  assign shadow_preemph_shift = shadow_last_beat[31:28];

  // Sums of 3 h by beat, one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
    end else begin
      sum_pending <= |beat_write[2:0];
    end
  end

  always_comb begin
    for (int beat = 0; beat < 3; beat++) begin
      shadow_sums_next[beat] = '0;
      for (int index = 0; index < 4; index++) begin
        shadow_sums_next[beat] += 12'(signed'({shadow_taps[32*beat + 8*index + 7],
                                               shadow_taps_triple[32*beat + 8*index +: 8],
                                               shadow_taps[32*beat + 8*index]}));
      end
    end
  end

  txs_gated_register #(
    .WIDTH (36)
  ) u_shadow_sums (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (sum_pending),
    .d       (shadow_sums_next),
    .q       (shadow_sums)
  );

  // ==========================================================================
  // Active registers, each copied when the swap flag reaches its stage
  // ==========================================================================

  // h and 3 h for T3
  txs_gated_register #(
    .WIDTH (192)
  ) u_shaper_taps (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (swap_stage[1]),
    .d       ({shadow_taps_triple, shadow_taps}),
    .q       ({shaper_taps_triple, shaper_taps})
  );

  // Shaper offset for T4: r(s) - 3 sum(h)
  always_comb begin
    shaper_offset_next = (16'd1 << shadow_shaper_shift) >> 1;
    for (int beat = 0; beat < 3; beat++) begin
      shaper_offset_next -= 16'(signed'(shadow_sums[beat]));
    end
  end

  txs_gated_register #(
    .WIDTH (16)
  ) u_shaper_offset (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (swap_stage[2]),
    .d       (shaper_offset_next),
    .q       (shaper_offset)
  );

  // s for T5
  txs_gated_register #(
    .WIDTH (4)
  ) u_shaper_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (swap_stage[3]),
    .d       (shadow_shaper_shift),
    .q       (shaper_shift)
  );

  // Booth digits of c and the pre-emphasis offset r(p) + corrections for T6
  always_comb begin
    preemph_offset_next = 15'((16'd1 << shadow_preemph_shift) >> 1);
    for (int tap = 0; tap < 3; tap++) begin
      preemph_booth_next[12*tap +: 12] = booth_code(shadow_preemph_taps[8*tap +: 8]);
      preemph_offset_next += booth_correction(preemph_booth_next[12*tap +: 12]);
    end
  end

  txs_gated_register #(
    .WIDTH (51)
  ) u_preemph_taps (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (swap_stage[4]),
    .d       ({preemph_offset_next, preemph_booth_next}),
    .q       ({preemph_offset, preemph_booth})
  );

  // p for T8
  txs_gated_register #(
    .WIDTH (4)
  ) u_preemph_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (swap_stage[6]),
    .d       (shadow_preemph_shift),
    .q       (preemph_shift)
  );

endmodule
