// ============================================================================
// txs_shaper.sv
// 12-tap shaping filter on the PAM4 amplitudes
// ============================================================================

module txs_shaper
  import txs_csa_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               precoded_valid,
  input  logic [3*LANES-1:0] precoded,
  input  logic [95:0]        taps,
  input  logic [95:0]        taps_triple,
  input  logic [15:0]        offset,
  input  logic [3:0]         shift,
  output logic [8*LANES-1:0] sample
);

  // TERM_LEVELS of 5 takes the terms down to two rows in T3, which keeps the
  // register between T3 and T4 as narrow as a carry-save cut can be. Every
  // bit of it is clocked each cycle, so its width is a power cost.
  localparam int TAPS        = 12;
  localparam int HISTORY     = TAPS - 1;
  localparam int WIDTH       = 16;
  localparam int TERM_LEVELS = 5;
  localparam int FILL_WORDS  = (HISTORY + LANES - 1) / LANES;

  // -12 x 2^10 for the inverted sign bits of the 12 rows
  localparam logic [WIDTH-1:0] SIGN_OFFSET = 16'hD000;

  function automatic int empty_terms(int lane);
    return (lane < HISTORY) ? HISTORY - lane : 0;
  endfunction

  // Bits of a count from 0 to a maximum
  function automatic int count_width(int maximum);
    int width;
    width = 0;
    while ((1 << width) <= maximum) begin
      width++;
    end
    return width;
  endfunction

  localparam int WORD_COUNT_BITS = count_width(FILL_WORDS);

  // Rows in columns 1 to 10, and the count of odd taps on empty history entries in the lowest columns
  function automatic heights_t term_heights(int lane);
    heights_t heights;
    heights = '0;
    for (int column = 1; column <= 10; column++) begin
      heights[column] = 8'(TAPS);
    end
    for (int column = 0; column < count_width(empty_terms(lane)); column++) begin
      heights[column] = 8'(int'(heights[column]) + 1);
    end
    return heights;
  endfunction

  logic [HISTORY-1:0][2:0]       history;
  logic [WORD_COUNT_BITS-1:0]    history_words;
  logic [HISTORY-1:0]            history_empty;
  logic [HISTORY+LANES-1:0][2:0] stream;

  // Symbols in time order, oldest history entry first
  assign stream = {precoded, history};

  // Symbol history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history       <= '0;
      history_words <= '0;
    end else if (precoded_valid) begin
      history <= stream[LANES +: HISTORY];
      if (history_words != WORD_COUNT_BITS'(FILL_WORDS)) begin
        history_words <= history_words + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < HISTORY; entry++) begin : g_entry
    assign history_empty[entry] = int'(history_words) * LANES < HISTORY - entry;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam heights_t TERM_HEIGHTS  = term_heights(lane);
    localparam heights_t SUM_HEIGHTS   = compress(TERM_HEIGHTS, WIDTH, TERM_LEVELS);
    localparam heights_t ROUND_HEIGHTS = add_row(SUM_HEIGHTS, WIDTH);
    localparam int       ROUND_LEVELS  = depth(ROUND_HEIGHTS, WIDTH);
    localparam heights_t FINAL_HEIGHTS = compress(ROUND_HEIGHTS, WIDTH, ROUND_LEVELS);

    logic [bit_count(TERM_HEIGHTS)-1:0]  terms;
    logic [bit_count(SUM_HEIGHTS)-1:0]   partial_next;
    logic [bit_count(SUM_HEIGHTS)-1:0]   partial;
    logic [bit_count(ROUND_HEIGHTS)-1:0] rounded;
    logic [bit_count(FINAL_HEIGHTS)-1:0] reduced;
    logic [WIDTH-1:0]                    total_next;
    logic [WIDTH-1:0]                    total;
    logic [7:0]                          sample_next;
    logic [7:0]                          lane_sample;

    // ------------------------------------------------------------------------
    // T3: term selection and the carry-save tree down to two rows
    // ------------------------------------------------------------------------

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_term
      localparam int SOURCE = HISTORY + lane - tap;

      logic [7:0]  h;
      logic [9:0]  h3;
      logic [2:0]  select;
      logic [9:0]  product;
      logic [10:1] row;

      assign h      = taps[8*tap +: 8];
      assign h3     = {h[7], taps_triple[8*tap +: 8], h[0]};
      assign select = stream[SOURCE];

      // b h for b = 1, 2, 3, so that a h = 2 b h - 3 h
      assign product = ({10{select[0]}} & {{2{h[7]}}, h})
                     | ({10{select[1]}} & {h[7], h, 1'b0})
                     | ({10{select[2]}} & h3);

      // An empty history entry gives 3 h, which cancels the -3 h of the offset. Its bit 0 is
      // in the count of odd taps.
      if (SOURCE >= HISTORY) begin : g_current
        assign row = product;
      end else begin : g_history
        assign row = product | ({10{history_empty[SOURCE]}} & {h3[9], h3[9:1]});
      end

      // Sign bit inverted
      for (genvar column = 1; column < 10; column++) begin : g_bit
        assign terms[bit_offset(TERM_HEIGHTS, column) + tap] = row[column];
      end
      assign terms[bit_offset(TERM_HEIGHTS, 10) + tap] = ~row[10];
    end

    if (empty_terms(lane) > 0) begin : g_empty
      localparam int COUNT_WIDTH = count_width(empty_terms(lane));

      logic [COUNT_WIDTH-1:0] odd_taps;

      always_comb begin
        odd_taps = '0;
        for (int tap = lane + 1; tap < TAPS; tap++) begin
          odd_taps += COUNT_WIDTH'(history_empty[HISTORY + lane - tap] & taps[8*tap]);
        end
      end

      for (genvar column = 0; column < COUNT_WIDTH; column++) begin : g_bit
        localparam int ROWS = (column >= 1 && column <= 10) ? TAPS : 0;
        assign terms[bit_offset(TERM_HEIGHTS, column) + ROWS] = odd_taps[column];
      end
    end

    txs_csa_tree #(
      .WIDTH   (WIDTH),
      .HEIGHTS (TERM_HEIGHTS),
      .LEVELS  (TERM_LEVELS)
    ) u_term_tree (
      .bits_in  (terms),
      .bits_out (partial_next)
    );

    always_ff @(posedge clk) begin
      partial <= partial_next;
    end

    // ------------------------------------------------------------------------
    // T4: offset row, last carry-save level and carry-propagate add
    // ------------------------------------------------------------------------

    for (genvar column = 0; column < WIDTH; column++) begin : g_round
      localparam int HEIGHT = int'(SUM_HEIGHTS[column]);
      localparam int SOURCE = bit_offset(SUM_HEIGHTS, column);
      localparam int TARGET = bit_offset(ROUND_HEIGHTS, column);

      if (HEIGHT > 0) begin : g_partial
        assign rounded[TARGET +: HEIGHT] = partial[SOURCE +: HEIGHT];
      end
      assign rounded[TARGET + HEIGHT] = offset[column];
    end

    txs_csa_tree #(
      .WIDTH   (WIDTH),
      .HEIGHTS (ROUND_HEIGHTS),
      .LEVELS  (ROUND_LEVELS)
    ) u_round_tree (
      .bits_in  (rounded),
      .bits_out (reduced)
    );

    txs_csa_adder #(
      .WIDTH    (WIDTH),
      .HEIGHTS  (FINAL_HEIGHTS),
      .CONSTANT (SIGN_OFFSET)
    ) u_adder (
      .bits_in (reduced),
      .sum     (total_next)
    );

    always_ff @(posedge clk) begin
      total <= total_next;
    end

    // ------------------------------------------------------------------------
    // T5: shift and saturation
    // ------------------------------------------------------------------------

    txs_shift_saturate #(
      .WIDTH (WIDTH)
    ) u_shift_saturate (
      .value  (total),
      .shift  (shift),
      .sample (sample_next)
    );

    always_ff @(posedge clk) begin
      lane_sample <= sample_next;
    end

    assign sample[8*lane +: 8] = lane_sample;
  end

endmodule
