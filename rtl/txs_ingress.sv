// ============================================================================
// txs_ingress.sv
// Input register of the symbol bus
// ============================================================================

module txs_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sym_valid,
  input  logic         sym_cfg,
  input  logic [191:0] sym_data,
  input  logic         upper_running_next,
  output logic [191:0] word_data,
  output logic         lower_word_valid,
  output logic         upper_word_valid,
  output logic         packet_write,
  output logic         packet_load,
  output logic         packet_swap,
  output logic         packet_mode,
  output logic         packet_resume,
  output logic         packet_bist,
  output logic         packet_reserved,
  output logic [63:0]  packet_set_select
);

  localparam logic [3:0] OPCODE_WRITE    = 4'd1;
  localparam logic [3:0] OPCODE_LOAD     = 4'd2;
  localparam logic [3:0] OPCODE_SWAP     = 4'd3;
  localparam logic [3:0] OPCODE_MODE     = 4'd4;
  localparam logic [3:0] OPCODE_RESUME   = 4'd5;
  localparam logic [3:0] OPCODE_BIST     = 4'd6;
  localparam logic [3:0] OPCODE_RESERVED = 4'd7;

  logic       symbol_word;
  logic       packet;
  logic [3:0] opcode;
  logic [5:0] set;
  logic       packet_clk;

  assign symbol_word = sym_valid & ~sym_cfg;
  assign packet      = sym_valid & sym_cfg;
  assign opcode      = sym_data[3:0];
  assign set         = sym_data[13:8];

  // Flags decoded ahead of P1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_word_valid <= 1'b0;
      upper_word_valid <= 1'b0;
      packet_write     <= 1'b0;
      packet_load      <= 1'b0;
      packet_swap      <= 1'b0;
      packet_mode      <= 1'b0;
      packet_resume    <= 1'b0;
      packet_bist      <= 1'b0;
      packet_reserved  <= 1'b0;
    end else begin
      lower_word_valid <= symbol_word;
      upper_word_valid <= symbol_word & upper_running_next;
      packet_write     <= packet & (opcode == OPCODE_WRITE);
      packet_load      <= packet & (opcode == OPCODE_LOAD);
      packet_swap      <= packet & (opcode == OPCODE_SWAP);
      packet_mode      <= packet & (opcode == OPCODE_MODE);
      packet_resume    <= packet & (opcode == OPCODE_RESUME);
      packet_bist      <= packet & (opcode == OPCODE_BIST);
      packet_reserved  <= packet & (opcode >= OPCODE_RESERVED);
    end
  end

  // P1 data
  always_ff @(posedge clk) begin
    word_data <= sym_data;
  end

  // The set select is read only together with a packet flag. It is loaded
  // from configuration words alone and holds through the symbol stream.
  txs_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    for (int s = 0; s < 64; s++) begin
      packet_set_select[s] <= (set == 6'(s));
    end
  end

endmodule
