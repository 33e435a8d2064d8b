// ============================================================================
// gated_enable.sv
// Enable-flop stand-in for the clock-gated register
// ============================================================================

// At a rising edge the kit's clock gate passes the clock exactly when its
// enable was high, so the register is an enable flop for these proofs.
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

  always_ff @(posedge clk) begin
    if (load | ~rst_n) begin
      q <= rst_n ? d : RESET_VALUE;
    end
  end

endmodule
