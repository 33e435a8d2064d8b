// ============================================================================
// txs_preemph.sv
// 3-tap pre-emphasis filter on the shaped samples
// ============================================================================

module txs_preemph
  import txs_csa_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic [8*LANES-1:0] sample,
  input  logic [35:0]        booth,
  input  logic [14:0]        offset,
  input  logic [3:0]         shift,
  output logic [8*LANES-1:0] smp_data
);

  localparam int TAPS    = 3;
  localparam int HISTORY = TAPS - 1;
  localparam int DIGITS  = 4;
  localparam int WIDTH   = 18;
  localparam int OFFSET  = 15;

  // -3 x 85 x 2^8 for the inverted sign bits of the 12 Booth rows
  localparam logic [WIDTH-1:0] SIGN_OFFSET = 18'h30100;

  // Row of Booth digit j covers columns 2j to 2j+8
  function automatic bit covers(int column, int digit);
    return column >= 2 * digit && column <= 2 * digit + 8;
  endfunction

  // Each column holds the offset bit first, then the rows by tap and digit
  function automatic heights_t product_heights();
    heights_t heights;
    heights = '0;
    for (int column = 0; column < WIDTH; column++) begin
      heights[column] = 8'((column < OFFSET) ? 1 : 0);
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (covers(column, digit)) begin
          heights[column] = 8'(int'(heights[column]) + TAPS);
        end
      end
    end
    return heights;
  endfunction

  function automatic int row_position(int column, int tap, int digit);
    int position;
    position = (column < OFFSET) ? 1 : 0;
    for (int other_tap = 0; other_tap < TAPS; other_tap++) begin
      for (int other_digit = 0; other_digit < DIGITS; other_digit++) begin
        if ((other_tap < tap || (other_tap == tap && other_digit < digit))
            && covers(column, other_digit)) begin
          position++;
        end
      end
    end
    return position;
  endfunction

  localparam heights_t PRODUCT_HEIGHTS = product_heights();
  localparam int       PRODUCT_LEVELS  = depth(PRODUCT_HEIGHTS, WIDTH);
  localparam heights_t FINAL_HEIGHTS   = compress(PRODUCT_HEIGHTS, WIDTH, PRODUCT_LEVELS);

  logic [HISTORY-1:0][7:0]       history;
  logic [HISTORY+LANES-1:0][7:0] stream;

  // Samples in time order, oldest history entry first
  assign stream = {sample, history};

  // Sample history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (sample_valid) begin
      history <= stream[LANES +: HISTORY];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [bit_count(PRODUCT_HEIGHTS)-1:0] products;
    logic [bit_count(FINAL_HEIGHTS)-1:0]   reduced_next;
    logic [bit_count(FINAL_HEIGHTS)-1:0]   reduced;
    logic [WIDTH-1:0]                      total_next;
    logic [WIDTH-1:0]                      total;
    logic [7:0]                            sample_next;
    logic [7:0]                            lane_sample;

    // ------------------------------------------------------------------------
    // T6: Booth rows of c y and their carry-save tree
    // ------------------------------------------------------------------------

    for (genvar column = 0; column < OFFSET; column++) begin : g_offset
      assign products[bit_offset(PRODUCT_HEIGHTS, column)] = offset[column];
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [7:0] y;

      assign y = stream[HISTORY + lane - tap];

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0] code;
        logic [8:0] magnitude;
        logic [8:0] row;

        // Digit code is {negative, two, one}; the +1 of each negative digit is in the offset
        assign code      = booth[12*tap + 3*digit +: 3];
        assign magnitude = ({9{code[0]}} & {y[7], y}) | ({9{code[1]}} & {y, 1'b0});
        assign row       = magnitude ^ {9{code[2]}};

        // Sign bit inverted
        for (genvar index = 0; index < 9; index++) begin : g_bit
          localparam int COLUMN = 2 * digit + index;
          localparam int TARGET = bit_offset(PRODUCT_HEIGHTS, COLUMN) + row_position(COLUMN, tap, digit);

          if (index == 8) begin : g_sign
            assign products[TARGET] = ~row[index];
          end else begin : g_magnitude
            assign products[TARGET] = row[index];
          end
        end
      end
    end

    txs_csa_tree #(
      .WIDTH   (WIDTH),
      .HEIGHTS (PRODUCT_HEIGHTS),
      .LEVELS  (PRODUCT_LEVELS)
    ) u_product_tree (
      .bits_in  (products),
      .bits_out (reduced_next)
    );

    always_ff @(posedge clk) begin
      reduced <= reduced_next;
    end

    // ------------------------------------------------------------------------
    // T7: carry-propagate add
    // ------------------------------------------------------------------------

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
    // T8: shift and saturation into the output register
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

    assign smp_data[8*lane +: 8] = lane_sample;
  end

endmodule
