// ============================================================================
// txs_power_seq.sv
// Sequencer of the switched supply VDD_SW
// ============================================================================

module txs_power_seq (
  input  logic       mgmt_clk,
  input  logic       mgmt_rst_n,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       mode_request,
  input  logic       reload_done,
  input  logic       sw_off_ack,
  output logic       sw_off_req,
  output logic       release_flag,
  output logic       active_flag,
  output logic       clock_enable,
  output logic       unreset,
  output logic       reload_request,
  output logic [3:0] state,
  output logic       seq_busy,
  output logic       mode_100g,
  output logic       ack_synced,
  output logic       ack_high_timeout,
  output logic       ack_low_timeout
);

  // State codes
  localparam logic [3:0] STATE_ON      = 4'd0;
  localparam logic [3:0] STATE_CLAMP   = 4'd1;
  localparam logic [3:0] STATE_RESET   = 4'd2;
  localparam logic [3:0] STATE_STOP    = 4'd3;
  localparam logic [3:0] STATE_REQ_OFF = 4'd4;
  localparam logic [3:0] STATE_OFF     = 4'd5;
  localparam logic [3:0] STATE_REQ_ON  = 4'd6;
  localparam logic [3:0] STATE_WAKE    = 4'd7;
  localparam logic [3:0] STATE_UNRESET = 4'd8;
  localparam logic [3:0] STATE_RELOAD  = 4'd9;

  // Last cycle of each timed state
  localparam logic [9:0] SHORT_LAST    = 10'd3;
  localparam logic [9:0] WAKE_LAST     = 10'd255;
  localparam logic [9:0] TIMEOUT_LAST  = 10'd1023;

  logic       core_reset_synced_n;
  logic       mode_synced;
  logic       reload_done_synced;
  logic       sequencer_rst_n;
  logic [3:0] state_next;
  logic [9:0] count;
  logic       request_flag;

  // ==========================================================================
  // Inputs from the core and the regulator
  // ==========================================================================

  txs_sync u_sync_core_reset (
    .clk      (mgmt_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_synced_n)
  );

  txs_sync u_sync_mode (
    .clk      (mgmt_clk),
    .data_in  (mode_request),
    .data_out (mode_synced)
  );

  txs_sync u_sync_reload_done (
    .clk      (mgmt_clk),
    .data_in  (reload_done),
    .data_out (reload_done_synced)
  );

  txs_sync u_sync_ack (
    .clk      (mgmt_clk),
    .data_in  (sw_off_ack),
    .data_out (ack_synced)
  );

  // Either reset restarts the sequencer
  assign sequencer_rst_n = mgmt_rst_n & core_reset_synced_n;

  // ==========================================================================
  // State machine
  // ==========================================================================

  // Mode is read only in ON and OFF, so every handshake phase completes
  always_comb begin
    state_next = state;
    case (state)
      STATE_ON: begin
        if (mode_synced) begin
          state_next = STATE_CLAMP;
        end
      end
      STATE_CLAMP: begin
        if (count == SHORT_LAST) begin
          state_next = STATE_RESET;
        end
      end
      STATE_RESET: begin
        if (count == SHORT_LAST) begin
          state_next = STATE_STOP;
        end
      end
      STATE_STOP: begin
        if (count == SHORT_LAST) begin
          state_next = STATE_REQ_OFF;
        end
      end
      STATE_REQ_OFF: begin
        if (ack_synced) begin
          state_next = STATE_OFF;
        end
      end
      STATE_OFF: begin
        if (!mode_synced) begin
          state_next = STATE_REQ_ON;
        end
      end
      STATE_REQ_ON: begin
        if (!ack_synced) begin
          state_next = STATE_WAKE;
        end
      end
      STATE_WAKE: begin
        if (count == WAKE_LAST) begin
          state_next = STATE_UNRESET;
        end
      end
      STATE_UNRESET: begin
        if (count == SHORT_LAST) begin
          state_next = STATE_RELOAD;
        end
      end
      STATE_RELOAD: begin
        if (reload_done_synced) begin
          state_next = STATE_ON;
        end
      end
      default: begin
        state_next = STATE_REQ_OFF;
      end
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (!sequencer_rst_n) begin
      state <= STATE_REQ_OFF;
      count <= 10'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= 10'd0;
      end else if (count != TIMEOUT_LAST) begin
        count <= count + 10'd1;
      end
    end
  end

  // Time-outs and the mode as last read
  always_ff @(posedge mgmt_clk) begin
    if (!sequencer_rst_n) begin
      ack_high_timeout <= 1'b0;
      ack_low_timeout  <= 1'b0;
      mode_100g        <= 1'b0;
    end else begin
      if ((state == STATE_REQ_OFF) & ~ack_synced & (count == TIMEOUT_LAST)) begin
        ack_high_timeout <= 1'b1;
      end
      if ((state == STATE_REQ_ON) & ack_synced & (count == TIMEOUT_LAST)) begin
        ack_low_timeout <= 1'b1;
      end
      if ((state == STATE_ON) | (state == STATE_OFF)) begin
        mode_100g <= mode_synced;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Each output is a flop of its own, because each one crosses to clk or
  // leaves the chip. Release and active never change in the same cycle.
  always_ff @(posedge mgmt_clk) begin
    if (!sequencer_rst_n) begin
      release_flag   <= 1'b0;
      active_flag    <= 1'b1;
      clock_enable   <= 1'b0;
      unreset        <= 1'b0;
      reload_request <= 1'b0;
      request_flag   <= 1'b1;
    end else begin
      release_flag   <= (state_next == STATE_ON);
      active_flag    <= (state_next != STATE_OFF);
      clock_enable   <= (state_next == STATE_ON) | (state_next == STATE_CLAMP) | (state_next == STATE_RESET) | (state_next == STATE_WAKE) | (state_next == STATE_UNRESET) | (state_next == STATE_RELOAD);
      unreset        <= (state_next == STATE_ON) | (state_next == STATE_CLAMP) | (state_next == STATE_UNRESET) | (state_next == STATE_RELOAD);
      reload_request <= (state_next == STATE_RELOAD);
      request_flag   <= (state_next == STATE_REQ_OFF) | (state_next == STATE_OFF);
    end
  end

  assign seq_busy   = (state != STATE_ON) & (state != STATE_OFF);
  assign sw_off_req = request_flag & ~scan_en;

endmodule
