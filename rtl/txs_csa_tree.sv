// ============================================================================
// txs_csa_tree.sv
// Levels of a Dadda carry-save adder tree
// ============================================================================

module txs_csa_tree
  import txs_csa_pkg::*;
#(
  parameter int       WIDTH   = 16,
  parameter heights_t HEIGHTS = '0,
  parameter int       LEVELS  = 1
) (
  input  logic [bit_count(HEIGHTS)-1:0]                          bits_in,
  output logic [bit_count(compress(HEIGHTS, WIDTH, LEVELS))-1:0] bits_out
);

  // Adders take the oldest bits of a column. A column of the next level holds the bits
  // passed on, the carries from the column below, then the sums.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam heights_t HEIGHT_OUT = compress(HEIGHTS, WIDTH, level);

    logic [bit_count(HEIGHT_OUT)-1:0] bits;

    if (level == 0) begin : g_input
      assign bits = bits_in;
    end else begin : g_adders
      localparam heights_t HEIGHT_IN = compress(HEIGHTS, WIDTH, level - 1);
      localparam adders_t  ADDERS    = level_adders(HEIGHT_IN, WIDTH);

      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int BELOW        = (column > 0) ? column - 1 : 0;
        localparam int FULL         = int'(ADDERS.full[column]);
        localparam int HALF         = int'(ADDERS.half[column]);
        localparam int PASSED       = int'(HEIGHT_IN[column]) - 3 * FULL - 2 * HALF;
        localparam int FULL_BELOW   = (column > 0) ? int'(ADDERS.full[BELOW]) : 0;
        localparam int HALF_BELOW   = (column > 0) ? int'(ADDERS.half[BELOW]) : 0;
        localparam int SOURCE       = bit_offset(HEIGHT_IN, column);
        localparam int SOURCE_BELOW = bit_offset(HEIGHT_IN, BELOW);
        localparam int TARGET       = bit_offset(HEIGHT_OUT, column);
        localparam int CARRY_TARGET = TARGET + PASSED;
        localparam int SUM_TARGET   = CARRY_TARGET + FULL_BELOW + HALF_BELOW;

        // Bits passed on
        for (genvar index = 0; index < PASSED; index++) begin : g_pass
          assign bits[TARGET + index] = g_level[level - 1].bits[SOURCE + 3 * FULL + 2 * HALF + index];
        end

        // Carries of the full adders below
        for (genvar adder = 0; adder < FULL_BELOW; adder++) begin : g_full_carry
          logic [2:0] inputs;
          assign inputs = g_level[level - 1].bits[SOURCE_BELOW + 3 * adder +: 3];
          assign bits[CARRY_TARGET + adder] = (inputs[0] & inputs[1])
                                            | (inputs[0] & inputs[2])
                                            | (inputs[1] & inputs[2]);
        end

        // Carries of the half adders below
        for (genvar adder = 0; adder < HALF_BELOW; adder++) begin : g_half_carry
          localparam int FIRST = SOURCE_BELOW + 3 * FULL_BELOW + 2 * adder;
          assign bits[CARRY_TARGET + FULL_BELOW + adder] = &g_level[level - 1].bits[FIRST +: 2];
        end

        // Sums
        for (genvar adder = 0; adder < FULL; adder++) begin : g_full_sum
          assign bits[SUM_TARGET + adder] = ^g_level[level - 1].bits[SOURCE + 3 * adder +: 3];
        end

        for (genvar adder = 0; adder < HALF; adder++) begin : g_half_sum
          localparam int FIRST = SOURCE + 3 * FULL + 2 * adder;
          assign bits[SUM_TARGET + FULL + adder] = ^g_level[level - 1].bits[FIRST +: 2];
        end
      end
    end
  end

  assign bits_out = g_level[LEVELS].bits;

endmodule
