// ============================================================================
// txs_gated_register.sv
// Clock-gated register with synchronous reset
// ============================================================================

module txs_gated_register #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // Clock also runs in reset, so that the register clears
  txs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
