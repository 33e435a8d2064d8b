// ============================================================================
// txs_cmd_decoder.sv
// Acceptance of configuration packets
// ============================================================================

module txs_cmd_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_write,
  input  logic        packet_load,
  input  logic        packet_swap,
  input  logic        packet_mode,
  input  logic        packet_resume,
  input  logic        packet_bist,
  input  logic        packet_reserved,
  input  logic        opcode_high,
  input  logic        mode_100g_field,
  input  logic        bist_a_field,
  input  logic        bist_b_field,
  input  logic        seq_ready,
  input  logic        seq_busy,
  input  logic        engine_free,
  input  logic        engine_open,
  input  logic        tap_free,
  input  logic        load_under_way,
  input  logic        write_protected,
  input  logic [7:0]  load_words_valid,
  output logic        accept_write,
  output logic        accept_load,
  output logic        accept_swap,
  output logic        accept_bist,
  output logic        upper_running_next,
  output logic        upper_running,
  output logic        commanded_100g,
  output logic        mode_request,
  output logic [15:0] drop_count,
  output logic [3:0]  drop_reason,
  output logic        drop_error
);

  localparam logic [3:0] REASON_NONE        = 4'd0;
  localparam logic [3:0] REASON_BUSY        = 4'd1;
  localparam logic [3:0] REASON_SEQ_BUSY    = 4'd2;
  localparam logic [3:0] REASON_PROTECTED   = 4'd3;
  localparam logic [3:0] REASON_INVALID_SET = 4'd4;
  localparam logic [3:0] REASON_RESUME      = 4'd5;
  localparam logic [3:0] REASON_OPCODE      = 4'd6;

  // Code of a CLEAR in the counted outcome, where no reason uses it
  localparam logic [3:0] OUTCOME_CLEAR      = 4'd7;

  logic       held_100g;
  logic       held_100g_next;
  logic       commanded_100g_next;
  logic       mode_100g_accept;
  logic       accept_resume;
  logic       resume_allowed;
  logic       bist_unselected;
  logic       load_set_valid;
  logic       packet_clear;
  logic       packet_refused_opcode;
  logic [3:0] refusal;
  logic [3:0] refusal_counted;
  logic       drop_count_full;

  assign bist_unselected = ~bist_a_field & ~bist_b_field;
  assign resume_allowed  = seq_ready & ~commanded_100g & ~held_100g & ~upper_running;
  assign load_set_valid  = (&load_words_valid[3:0]) & (~seq_ready | (&load_words_valid[7:4]));

  // The ingress flags opcodes 7 to 15 together; bit 3 of the P1 word tells
  // CLEAR (7) from the reserved opcodes 8 to 15.
  assign packet_clear          = packet_reserved & ~opcode_high;
  assign packet_refused_opcode = packet_reserved & opcode_high;

  // Acceptance
  assign accept_write  = packet_write & engine_free & ~write_protected;
  assign accept_load   = packet_load & ~seq_busy & engine_open & tap_free & load_set_valid;
  assign accept_swap   = packet_swap & ~seq_busy & ~load_under_way;
  assign accept_bist   = packet_bist & ~bist_unselected & ~seq_busy & engine_open;
  assign accept_resume = packet_resume & resume_allowed;

  // Drop reason, first match wins
  always_comb begin
    refusal = REASON_NONE;
    if (packet_refused_opcode | (packet_bist & bist_unselected)) begin
      refusal = REASON_OPCODE;
    end else if ((packet_load | packet_swap | packet_bist) & seq_busy) begin
      refusal = REASON_SEQ_BUSY;
    end else if ((packet_write & ~engine_free) | ((packet_load | packet_bist) & ~engine_open)) begin
      refusal = REASON_BUSY;
    end else if ((packet_load & ~tap_free) | (packet_swap & load_under_way)) begin
      refusal = REASON_BUSY;
    end else if (packet_write & write_protected) begin
      refusal = REASON_PROTECTED;
    end else if (packet_load & ~load_set_valid) begin
      refusal = REASON_INVALID_SET;
    end else if (packet_resume & ~resume_allowed) begin
      refusal = REASON_RESUME;
    end
  end

  // Mode and running flag
  assign mode_100g_accept    = packet_mode & mode_100g_field;
  assign commanded_100g_next = packet_mode ? mode_100g_field : commanded_100g;
  assign held_100g_next      = seq_ready & (held_100g | mode_100g_accept);
  assign upper_running_next  = seq_ready & ~mode_100g_accept & (upper_running | accept_resume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commanded_100g <= 1'b0;
      held_100g      <= 1'b0;
      mode_request   <= 1'b0;
      upper_running  <= 1'b0;
    end else begin
      commanded_100g <= commanded_100g_next;
      held_100g      <= held_100g_next;
      mode_request   <= commanded_100g_next | held_100g_next;
      upper_running  <= upper_running_next;
    end
  end

  // Drop count and reason, one cycle behind the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal_counted <= REASON_NONE;
    end else if (packet_clear) begin
      refusal_counted <= OUTCOME_CLEAR;
    end else begin
      refusal_counted <= refusal;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count      <= '0;
      drop_count_full <= 1'b0;
      drop_reason     <= REASON_NONE;
      drop_error      <= 1'b0;
    end else if (refusal_counted == OUTCOME_CLEAR) begin
      drop_count      <= '0;
      drop_count_full <= 1'b0;
      drop_reason     <= REASON_NONE;
      drop_error      <= 1'b0;
    end else if (refusal_counted != REASON_NONE) begin
      if (!drop_count_full) begin
        drop_count      <= drop_count + 16'd1;
        drop_count_full <= (drop_count == 16'hfffe);
      end
      drop_reason <= refusal_counted;
      drop_error  <= 1'b1;
    end
  end

endmodule
