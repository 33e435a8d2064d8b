// ============================================================================
// txs_egress.sv
// Output register of the sample bus
// ============================================================================

module txs_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         upper_word_valid,
  input  logic         seq_release,
  input  logic         lower_sample_valid,
  input  logic [383:0] lower_samples,
  input  logic [383:0] upper_samples,
  output logic [3:0]   clamp_pass,
  output logic         smp_valid,
  output logic [767:0] smp_data
);

  // The tag of a word reaches the clamps with its samples, eight stages on
  localparam int TAG_STAGES = 7;

  logic [TAG_STAGES-1:0] running_tag;
  logic [3:0]            tile_tag;
  logic [383:0]          upper_clamped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_tag <= '0;
      tile_tag    <= 4'd0;
    end else begin
      running_tag <= {running_tag[TAG_STAGES-2:0], upper_word_valid};
      tile_tag    <= {4{running_tag[TAG_STAGES-1]}};
    end
  end

  assign clamp_pass = (tile_tag & {4{seq_release}}) | {4{scan_en}};

  // Clamps at the pins of tiles 4 to 7
  for (genvar k = 0; k < 4; k++) begin : g_tile
    txs_clamp #(
      .WIDTH (96)
    ) u_clamp (
      .data_in  (upper_samples[96*k +: 96]),
      .pass     (clamp_pass[k]),
      .data_out (upper_clamped[96*k +: 96])
    );
  end

  // P2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= lower_sample_valid;
    end
  end

  // A word that meets the reset edge must not replace the held samples
  always_ff @(posedge clk) begin
    if (rst_n & lower_sample_valid) begin
      smp_data <= {upper_clamped, lower_samples};
    end
  end

endmodule
