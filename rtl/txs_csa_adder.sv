// ============================================================================
// txs_csa_adder.sv
// Carry-propagate add of a reduced carry-save tree
// ============================================================================

module txs_csa_adder
  import txs_csa_pkg::*;
#(
  parameter int               WIDTH    = 16,
  parameter heights_t         HEIGHTS  = '0,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [bit_count(HEIGHTS)-1:0] bits_in,
  output logic [WIDTH-1:0]              sum
);

  logic [WIDTH-1:0] first_row;
  logic [WIDTH-1:0] second_row;

  // Rows from columns of height two or less
  for (genvar column = 0; column < WIDTH; column++) begin : g_column
    localparam int HEIGHT = int'(HEIGHTS[column]);
    localparam int SOURCE = bit_offset(HEIGHTS, column);

    if (HEIGHT > 0) begin : g_first
      assign first_row[column] = bits_in[SOURCE];
    end else begin : g_first_empty
      assign first_row[column] = 1'b0;
    end

    if (HEIGHT > 1) begin : g_second
      assign second_row[column] = bits_in[SOURCE + 1];
    end else begin : g_second_empty
      assign second_row[column] = 1'b0;
    end
  end

  assign sum = first_row + second_row + CONSTANT;

endmodule
