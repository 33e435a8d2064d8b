// ============================================================================
// txs_status.sv
// Status registers and their clock crossing
// ============================================================================

module txs_status (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mgmt_clk,
  input  logic              mgmt_rst_n,
  input  logic              scan_en,
  input  logic [15:0]       drop_count,
  input  logic [3:0]        drop_reason,
  input  logic              drop_error,
  input  logic [5:0]        active_set,
  input  logic              active_present,
  input  logic [5:0]        shadow_set,
  input  logic              shadow_present,
  input  logic              active_complete,
  input  logic              shadow_complete,
  input  logic              upper_running,
  input  logic              engine_busy,
  input  logic              return_wait,
  input  logic              commanded_100g,
  input  logic [1:0]        bist_running,
  input  logic [1:0]        bist_done,
  input  logic [1:0]        bist_fail,
  input  logic [1:0][7:0]   bist_address,
  input  logic [1:0][1:0]   bist_phase,
  input  logic [1:0][15:0]  bist_count,
  input  logic [1:0][127:0] bist_syndrome,
  input  logic              seq_ready,
  input  logic              seq_busy,
  input  logic              mode_100g,
  input  logic              sw_off_req,
  input  logic              sw_off_ack,
  input  logic              ack_high_timeout,
  input  logic              ack_low_timeout,
  input  logic [3:0]        seq_state,
  input  logic              mgmt_rd_en,
  input  logic [5:0]        mgmt_addr,
  output logic [31:0]       mgmt_rd_data
);

  localparam logic [23:0] ID_NAME  = 24'h545853;
  localparam logic [7:0]  REVISION = 8'h40;

  typedef struct packed {
    logic [1:0][127:0] bist_syndrome;
    logic [1:0][15:0]  bist_count;
    logic [1:0][1:0]   bist_phase;
    logic [1:0][7:0]   bist_address;
    logic [1:0]        bist_fail;
    logic [1:0]        bist_done;
    logic [1:0]        bist_running;
    logic              commanded_100g;
    logic              return_wait;
    logic              engine_busy;
    logic              upper_running;
    logic              shadow_complete;
    logic              active_complete;
    logic              shadow_present;
    logic [5:0]        shadow_set;
    logic              active_present;
    logic [5:0]        active_set;
    logic              drop_error;
    logic [3:0]        drop_reason;
    logic [15:0]       drop_count;
  } core_status_t;

  core_status_t core_values;
  core_status_t core_snapshot;
  core_status_t mgmt_copy;
  logic         status_request;
  logic         request_synced;
  logic         status_acknowledge;
  logic         acknowledge_synced;
  logic         snapshot_load;
  logic         snapshot_clk;
  logic         copy_load;
  logic         copy_enable;
  logic         copy_clk;
  logic [31:0]  status_word;
  logic [31:0]  read_value;

  assign core_values.bist_syndrome   = bist_syndrome;
  assign core_values.bist_count      = bist_count;
  assign core_values.bist_phase      = bist_phase;
  assign core_values.bist_address    = bist_address;
  assign core_values.bist_fail       = bist_fail;
  assign core_values.bist_done       = bist_done;
  assign core_values.bist_running    = bist_running;
  assign core_values.commanded_100g  = commanded_100g;
  assign core_values.return_wait     = return_wait;
  assign core_values.engine_busy     = engine_busy;
  assign core_values.upper_running   = upper_running;
  assign core_values.shadow_complete = shadow_complete;
  assign core_values.active_complete = active_complete;
  assign core_values.shadow_present  = shadow_present;
  assign core_values.shadow_set      = shadow_set;
  assign core_values.active_present  = active_present;
  assign core_values.active_set      = active_set;
  assign core_values.drop_error      = drop_error;
  assign core_values.drop_reason     = drop_reason;
  assign core_values.drop_count      = drop_count;

  // ==========================================================================
  // Core side of the handshake
  // ==========================================================================

  txs_sync u_sync_acknowledge (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (acknowledge_synced)
  );

  // The snapshot changes only while the request and acknowledge are both low
  assign snapshot_load = rst_n & ~status_request & ~acknowledge_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= 1'b1;
    end else if (status_request & acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  txs_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // No reset, so that a core reset cannot change the snapshot while the
  // management side may still be sampling it
  always_ff @(posedge snapshot_clk) begin
    core_snapshot <= core_values;
  end

  // ==========================================================================
  // Management side of the handshake
  // ==========================================================================

  txs_sync u_sync_request (
    .clk      (mgmt_clk),
    .data_in  (status_request),
    .data_out (request_synced)
  );

  assign copy_load   = request_synced & ~status_acknowledge;
  assign copy_enable = copy_load | ~mgmt_rst_n;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_synced;
    end
  end

  txs_clock_gate u_copy_gate (
    .clk         (mgmt_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_copy <= '0;
    end else begin
      mgmt_copy <= core_snapshot;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    status_word       = 32'd0;
    status_word[0]    = seq_ready;
    status_word[1]    = seq_busy;
    status_word[2]    = mode_100g;
    status_word[3]    = sw_off_req;
    status_word[4]    = sw_off_ack;
    status_word[5]    = ack_high_timeout;
    status_word[6]    = ack_low_timeout;
    status_word[11:8] = seq_state;
    status_word[12]   = mgmt_copy.upper_running;
    status_word[13]   = mgmt_copy.drop_error;
    status_word[14]   = mgmt_copy.engine_busy;
    status_word[15]   = mgmt_copy.bist_running[0];
    status_word[16]   = mgmt_copy.bist_running[1];
    status_word[17]   = mgmt_copy.bist_done[0];
    status_word[18]   = mgmt_copy.bist_done[1];
    status_word[19]   = mgmt_copy.bist_fail[0];
    status_word[20]   = mgmt_copy.bist_fail[1];
    status_word[21]   = mgmt_copy.return_wait;
    status_word[22]   = mgmt_copy.commanded_100g;
  end

  // Revision code
  // Each bit takes its own tie cell, with the opposite cell beside it on a
  // kept net, so that a metal-only fix can flip the bit.
  logic [7:0] revision;

  for (genvar k = 0; k < 8; k++) begin : g_revision
    (* keep *) logic tie_high;
    (* keep *) logic tie_low;

    TIEHIx1_ASAP7_75t_R u_tie_high (.H (tie_high));
    TIELOx1_ASAP7_75t_R u_tie_low  (.L (tie_low));

    if (REVISION[k]) begin : g_one
      assign revision[k] = tie_high;
    end else begin : g_zero
      assign revision[k] = tie_low;
    end
  end

  always_comb begin
    case (mgmt_addr)
      6'h00:   read_value = {ID_NAME, revision};
      6'h01:   read_value = status_word;
      6'h02:   read_value = {12'd0, mgmt_copy.drop_reason, mgmt_copy.drop_count};
      6'h03:   read_value = {17'd0, mgmt_copy.shadow_present, mgmt_copy.shadow_set, 1'b0, mgmt_copy.active_present, mgmt_copy.active_set};
      6'h04:   read_value = {30'd0, mgmt_copy.shadow_complete, mgmt_copy.active_complete};
      6'h08:   read_value = {mgmt_copy.bist_count[0], 5'd0, 1'b0, mgmt_copy.bist_phase[0], mgmt_copy.bist_address[0]};
      6'h09:   read_value = mgmt_copy.bist_syndrome[0][31:0];
      6'h0a:   read_value = mgmt_copy.bist_syndrome[0][63:32];
      6'h0b:   read_value = mgmt_copy.bist_syndrome[0][95:64];
      6'h0c:   read_value = mgmt_copy.bist_syndrome[0][127:96];
      6'h10:   read_value = {mgmt_copy.bist_count[1], 5'd0, 1'b0, mgmt_copy.bist_phase[1], mgmt_copy.bist_address[1]};
      6'h11:   read_value = mgmt_copy.bist_syndrome[1][31:0];
      6'h12:   read_value = mgmt_copy.bist_syndrome[1][63:32];
      6'h13:   read_value = mgmt_copy.bist_syndrome[1][95:64];
      6'h14:   read_value = mgmt_copy.bist_syndrome[1][127:96];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_rd_data <= 32'd0;
    end else if (mgmt_rd_en) begin
      mgmt_rd_data <= read_value;
    end
  end

endmodule
