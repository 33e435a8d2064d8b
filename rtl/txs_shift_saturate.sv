// ============================================================================
// txs_shift_saturate.sv
// Arithmetic right shift and saturation to 8 bits
// ============================================================================

module txs_shift_saturate #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  input  logic [3:0]       shift,
  output logic [7:0]       sample
);

  logic signed [WIDTH-1:0] value_signed;
  logic signed [WIDTH-1:0] shifted;
  logic                    overflow;

  assign value_signed = value;
  assign shifted      = value_signed >>> shift;

  // Saturation
  assign overflow = shifted[WIDTH-1:7] != {(WIDTH - 7){shifted[WIDTH-1]}};
  assign sample   = overflow ? {shifted[WIDTH-1], {7{~shifted[WIDTH-1]}}} : shifted[7:0];

endmodule
