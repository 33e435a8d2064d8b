// ============================================================================
// txs_clamp.sv
// Clamp of switched-domain outputs
// ============================================================================

module txs_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  // One kit cell per bit, so that the clamp stays an ordinary always-on gate
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
