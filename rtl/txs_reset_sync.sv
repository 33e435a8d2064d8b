// ============================================================================
// txs_reset_sync.sv
// Synchronizer of an active-low reset pin
// ============================================================================

module txs_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The reset acts synchronously at the third edge that samples the pin low
  txs_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_out_n)
  );

endmodule
