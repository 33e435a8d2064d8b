// ============================================================================
// txs_sram.sv
// Wrapper of the 256 x 128 tap SRAM
// ============================================================================

module txs_sram (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Read data follows the sampling edge and is unknown after an idle edge
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
