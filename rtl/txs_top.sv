// ============================================================================
// txs_top.sv
// Top level of the transmit shaper
// ============================================================================

module txs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sym_valid,
  input  logic         sym_cfg,
  input  logic [191:0] sym_data,
  output logic         smp_valid,
  output logic [767:0] smp_data,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         mgmt_rd_en,
  input  logic [5:0]   mgmt_addr,
  output logic [31:0]  mgmt_rd_data,
  output logic         mgmt_sw_off_req,
  input  logic         mgmt_sw_off_ack,
  input  logic         scan_en,
  // Chains 8 to 11 are stitched through the top's own flops in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out
);

  logic core_rst_n;
  logic mgmt_reset_n;

  logic [191:0] word_data;
  logic         lower_word_valid;
  logic         upper_word_valid;
  logic         packet_write;
  logic         packet_load;
  logic         packet_swap;
  logic         packet_mode;
  logic         packet_resume;
  logic         packet_bist;
  logic         packet_reserved;
  logic [63:0]  packet_set_select;

  logic        accept_write;
  logic        accept_load;
  logic        accept_swap;
  logic        accept_bist;
  logic        upper_running_next;
  logic        upper_running;
  logic        commanded_100g;
  logic        mode_request;
  logic [15:0] drop_count;
  logic [3:0]  drop_reason;
  logic        drop_error;

  logic              engine_free;
  logic              engine_open;
  logic              tap_free;
  logic              load_under_way;
  logic              write_protected;
  logic [7:0]        load_words_valid;
  logic              reload_done;
  logic [1:0]        sram_ce;
  logic [1:0]        sram_we;
  logic [1:0][7:0]   sram_addr;
  logic [127:0]      sram_wd;
  logic [1:0][127:0] sram_rd;
  logic [1:0][31:0]  tap_data;
  logic [1:0][1:0]   tap_addr;
  logic [7:0]        tap_write;
  logic [7:0]        tap_swap;
  logic [5:0]        active_set;
  logic              active_present;
  logic [5:0]        shadow_set;
  logic              shadow_present;
  logic              active_complete;
  logic              shadow_complete;
  logic              engine_busy;
  logic              return_wait;
  logic [1:0]        bist_running;
  logic [1:0]        bist_done;
  logic [1:0]        bist_fail;
  logic [1:0][7:0]   bist_address;
  logic [1:0][1:0]   bist_phase;
  logic [1:0][15:0]  bist_count;
  logic [1:0][127:0] bist_syndrome;

  logic       sequencer_release;
  logic       sequencer_active;
  logic       sequencer_clock_enable;
  logic       sequencer_unreset;
  logic       sequencer_reload_request;
  logic [3:0] sequencer_state;
  logic       sequencer_busy;
  logic       sequencer_mode_100g;
  logic       sw_off_ack_synced;
  logic       ack_high_timeout;
  logic       ack_low_timeout;

  logic seq_ready;
  logic seq_active;
  logic seq_busy;
  logic upper_clock_enable;
  logic upper_unreset;
  logic reload_request;
  logic upper_reset_n;
  logic upper_rst_n;
  logic upper_clk;

  logic            lower_sample_valid;
  logic [383:0]    lower_samples;
  logic [383:0]    upper_samples;
  logic [3:0]      clamp_pass;
  logic [3:0][3:0] lower_scan;
  logic [3:0][3:0] upper_scan_pin;
  logic [3:0][3:0] upper_scan;

  // ==========================================================================
  // Resets
  // ==========================================================================

  txs_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  txs_reset_sync u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .reset_in_n  (mgmt_rst_n),
    .reset_out_n (mgmt_reset_n)
  );

  // ==========================================================================
  // Packet path
  // ==========================================================================

  txs_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sym_valid          (sym_valid),
    .sym_cfg            (sym_cfg),
    .sym_data           (sym_data),
    .upper_running_next (upper_running_next),
    .word_data          (word_data),
    .lower_word_valid   (lower_word_valid),
    .upper_word_valid   (upper_word_valid),
    .packet_write       (packet_write),
    .packet_load        (packet_load),
    .packet_swap        (packet_swap),
    .packet_mode        (packet_mode),
    .packet_resume      (packet_resume),
    .packet_bist        (packet_bist),
    .packet_reserved    (packet_reserved),
    .packet_set_select  (packet_set_select)
  );

  txs_cmd_decoder u_decoder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .packet_write       (packet_write),
    .packet_load        (packet_load),
    .packet_swap        (packet_swap),
    .packet_mode        (packet_mode),
    .packet_resume      (packet_resume),
    .packet_bist        (packet_bist),
    .packet_reserved    (packet_reserved),
    .opcode_high        (word_data[3]),
    .mode_100g_field    (word_data[16]),
    .bist_a_field       (word_data[17]),
    .bist_b_field       (word_data[18]),
    .seq_ready          (seq_ready),
    .seq_busy           (seq_busy),
    .engine_free        (engine_free),
    .engine_open        (engine_open),
    .tap_free           (tap_free),
    .load_under_way     (load_under_way),
    .write_protected    (write_protected),
    .load_words_valid   (load_words_valid),
    .accept_write       (accept_write),
    .accept_load        (accept_load),
    .accept_swap        (accept_swap),
    .accept_bist        (accept_bist),
    .upper_running_next (upper_running_next),
    .upper_running      (upper_running),
    .commanded_100g     (commanded_100g),
    .mode_request       (mode_request),
    .drop_count         (drop_count),
    .drop_reason        (drop_reason),
    .drop_error         (drop_error)
  );

  txs_tap_engine u_tap_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .packet_write       (packet_write),
    .packet_load        (packet_load),
    .packet_bist        (packet_bist),
    .packet_dimension   (word_data[6:4]),
    .packet_broadcast   (word_data[7]),
    .packet_set         (word_data[13:8]),
    .packet_bist_select (word_data[18:17]),
    .packet_tap_word    (word_data[191:64]),
    .packet_set_select  (packet_set_select),
    .accept_write       (accept_write),
    .accept_load        (accept_load),
    .accept_swap        (accept_swap),
    .accept_bist        (accept_bist),
    .seq_ready          (seq_ready),
    .seq_busy           (seq_busy),
    .reload_request     (reload_request),
    .reload_done        (reload_done),
    .engine_free        (engine_free),
    .engine_open        (engine_open),
    .tap_free           (tap_free),
    .load_under_way     (load_under_way),
    .write_protected    (write_protected),
    .load_words_valid   (load_words_valid),
    .sram_ce            (sram_ce),
    .sram_we            (sram_we),
    .sram_addr          (sram_addr),
    .sram_wd            (sram_wd),
    .sram_rd            (sram_rd),
    .tap_data           (tap_data),
    .tap_addr           (tap_addr),
    .tap_write          (tap_write),
    .tap_swap           (tap_swap),
    .active_set         (active_set),
    .active_present     (active_present),
    .shadow_set         (shadow_set),
    .shadow_present     (shadow_present),
    .active_complete    (active_complete),
    .shadow_complete    (shadow_complete),
    .engine_busy        (engine_busy),
    .return_wait        (return_wait),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_address       (bist_address),
    .bist_phase         (bist_phase),
    .bist_count         (bist_count),
    .bist_syndrome      (bist_syndrome)
  );

  // ==========================================================================
  // Tap SRAMs
  // ==========================================================================

  txs_sram u_sram_a (
    .clk     (clk),
    .ce_in   (sram_ce[0]),
    .we_in   (sram_we[0]),
    .addr_in (sram_addr[0]),
    .wd_in   (sram_wd),
    .rd_out  (sram_rd[0])
  );

  txs_sram u_sram_b (
    .clk     (clk),
    .ce_in   (sram_ce[1]),
    .we_in   (sram_we[1]),
    .addr_in (sram_addr[1]),
    .wd_in   (sram_wd),
    .rd_out  (sram_rd[1])
  );

  // ==========================================================================
  // Power sequencer and its crossings into clk
  // ==========================================================================

  txs_power_seq u_power_seq (
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (mgmt_reset_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .mode_request     (mode_request),
    .reload_done      (reload_done),
    .sw_off_ack       (mgmt_sw_off_ack),
    .sw_off_req       (mgmt_sw_off_req),
    .release_flag     (sequencer_release),
    .active_flag      (sequencer_active),
    .clock_enable     (sequencer_clock_enable),
    .unreset          (sequencer_unreset),
    .reload_request   (sequencer_reload_request),
    .state            (sequencer_state),
    .seq_busy         (sequencer_busy),
    .mode_100g        (sequencer_mode_100g),
    .ack_synced       (sw_off_ack_synced),
    .ack_high_timeout (ack_high_timeout),
    .ack_low_timeout  (ack_low_timeout)
  );

  // Release also opens the clamps, so it goes through exactly two flops
  txs_sync u_sync_release (
    .clk      (clk),
    .data_in  (sequencer_release),
    .data_out (seq_ready)
  );

  txs_sync u_sync_active (
    .clk      (clk),
    .data_in  (sequencer_active),
    .data_out (seq_active)
  );

  txs_sync u_sync_clock_enable (
    .clk      (clk),
    .data_in  (sequencer_clock_enable),
    .data_out (upper_clock_enable)
  );

  txs_sync u_sync_unreset (
    .clk      (clk),
    .data_in  (sequencer_unreset),
    .data_out (upper_unreset)
  );

  txs_sync u_sync_reload_request (
    .clk      (clk),
    .data_in  (sequencer_reload_request),
    .data_out (reload_request)
  );

  // Release and active change one at a time, so no false OFF is seen
  assign seq_busy = seq_active & ~seq_ready;

  // ==========================================================================
  // Status registers
  // ==========================================================================

  txs_status u_status (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (mgmt_reset_n),
    .scan_en          (scan_en),
    .drop_count       (drop_count),
    .drop_reason      (drop_reason),
    .drop_error       (drop_error),
    .active_set       (active_set),
    .active_present   (active_present),
    .shadow_set       (shadow_set),
    .shadow_present   (shadow_present),
    .active_complete  (active_complete),
    .shadow_complete  (shadow_complete),
    .upper_running    (upper_running),
    .engine_busy      (engine_busy),
    .return_wait      (return_wait),
    .commanded_100g   (commanded_100g),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_address     (bist_address),
    .bist_phase       (bist_phase),
    .bist_count       (bist_count),
    .bist_syndrome    (bist_syndrome),
    .seq_ready        (sequencer_release),
    .seq_busy         (sequencer_busy),
    .mode_100g        (sequencer_mode_100g),
    .sw_off_req       (mgmt_sw_off_req),
    .sw_off_ack       (sw_off_ack_synced),
    .ack_high_timeout (ack_high_timeout),
    .ack_low_timeout  (ack_low_timeout),
    .seq_state        (sequencer_state),
    .mgmt_rd_en       (mgmt_rd_en),
    .mgmt_addr        (mgmt_addr),
    .mgmt_rd_data     (mgmt_rd_data)
  );

  // ==========================================================================
  // Clock and reset of tiles 4 to 7
  // ==========================================================================

  txs_clock_gate u_upper_clock_gate (
    .clk         (clk),
    .enable      (upper_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      upper_reset_n <= 1'b0;
    end else begin
      upper_reset_n <= upper_unreset;
    end
  end

  // Shift must not reset the chains of tiles 4 to 7
  assign upper_rst_n = upper_reset_n | scan_en;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Sample valid is taken from tile 3, the always-on tile next to the sample
  // pipeline. The valid of the other tiles is left open, and on tiles 4 to 7
  // any load on it would need a clamp.
  // verilator lint_off PINCONNECTEMPTY
  txs_tile u_tile0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sym_valid (lower_word_valid),
    .sym_data  (word_data[23:0]),
    .tap_data  (tap_data[0]),
    .tap_addr  (tap_addr[0]),
    .tap_write (tap_write[0]),
    .tap_swap  (tap_swap[0]),
    .smp_valid (),
    .smp_data  (lower_samples[95:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (lower_scan[0])
  );

  txs_tile u_tile1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sym_valid (lower_word_valid),
    .sym_data  (word_data[47:24]),
    .tap_data  (tap_data[0]),
    .tap_addr  (tap_addr[0]),
    .tap_write (tap_write[1]),
    .tap_swap  (tap_swap[1]),
    .smp_valid (),
    .smp_data  (lower_samples[191:96]),
    .scan_en   (scan_en),
    .scan_in   (lower_scan[0]),
    .scan_out  (lower_scan[1])
  );

  txs_tile u_tile2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sym_valid (lower_word_valid),
    .sym_data  (word_data[71:48]),
    .tap_data  (tap_data[0]),
    .tap_addr  (tap_addr[0]),
    .tap_write (tap_write[2]),
    .tap_swap  (tap_swap[2]),
    .smp_valid (),
    .smp_data  (lower_samples[287:192]),
    .scan_en   (scan_en),
    .scan_in   (lower_scan[1]),
    .scan_out  (lower_scan[2])
  );

  txs_tile u_tile3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sym_valid (lower_word_valid),
    .sym_data  (word_data[95:72]),
    .tap_data  (tap_data[0]),
    .tap_addr  (tap_addr[0]),
    .tap_write (tap_write[3]),
    .tap_swap  (tap_swap[3]),
    .smp_valid (lower_sample_valid),
    .smp_data  (lower_samples[383:288]),
    .scan_en   (scan_en),
    .scan_in   (lower_scan[2]),
    .scan_out  (lower_scan[3])
  );

  txs_tile u_tile4 (
    .clk       (upper_clk),
    .rst_n     (upper_rst_n),
    .sym_valid (upper_word_valid),
    .sym_data  (word_data[119:96]),
    .tap_data  (tap_data[1]),
    .tap_addr  (tap_addr[1]),
    .tap_write (tap_write[4]),
    .tap_swap  (tap_swap[4]),
    .smp_valid (),
    .smp_data  (upper_samples[95:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (upper_scan_pin[0])
  );

  txs_tile u_tile5 (
    .clk       (upper_clk),
    .rst_n     (upper_rst_n),
    .sym_valid (upper_word_valid),
    .sym_data  (word_data[143:120]),
    .tap_data  (tap_data[1]),
    .tap_addr  (tap_addr[1]),
    .tap_write (tap_write[5]),
    .tap_swap  (tap_swap[5]),
    .smp_valid (),
    .smp_data  (upper_samples[191:96]),
    .scan_en   (scan_en),
    .scan_in   (upper_scan[0]),
    .scan_out  (upper_scan_pin[1])
  );

  txs_tile u_tile6 (
    .clk       (upper_clk),
    .rst_n     (upper_rst_n),
    .sym_valid (upper_word_valid),
    .sym_data  (word_data[167:144]),
    .tap_data  (tap_data[1]),
    .tap_addr  (tap_addr[1]),
    .tap_write (tap_write[6]),
    .tap_swap  (tap_swap[6]),
    .smp_valid (),
    .smp_data  (upper_samples[287:192]),
    .scan_en   (scan_en),
    .scan_in   (upper_scan[1]),
    .scan_out  (upper_scan_pin[2])
  );

  txs_tile u_tile7 (
    .clk       (upper_clk),
    .rst_n     (upper_rst_n),
    .sym_valid (upper_word_valid),
    .sym_data  (word_data[191:168]),
    .tap_data  (tap_data[1]),
    .tap_addr  (tap_addr[1]),
    .tap_write (tap_write[7]),
    .tap_swap  (tap_swap[7]),
    .smp_valid (),
    .smp_data  (upper_samples[383:288]),
    .scan_en   (scan_en),
    .scan_in   (upper_scan[2]),
    .scan_out  (upper_scan_pin[3])
  );
  // verilator lint_on PINCONNECTEMPTY

  // Scan outputs of tiles 4 to 7 pass a clamp before any always-on logic
  for (genvar k = 0; k < 4; k++) begin : g_scan_clamp
    txs_clamp #(
      .WIDTH (4)
    ) u_clamp (
      .data_in  (upper_scan_pin[k]),
      .pass     (clamp_pass[k]),
      .data_out (upper_scan[k])
    );
  end

  // ==========================================================================
  // Sample path
  // ==========================================================================

  txs_egress u_egress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .upper_word_valid   (upper_word_valid),
    .seq_release        (seq_ready),
    .lower_sample_valid (lower_sample_valid),
    .lower_samples      (lower_samples),
    .upper_samples      (upper_samples),
    .clamp_pass         (clamp_pass),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data)
  );

  assign scan_out[3:0]  = lower_scan[3];
  assign scan_out[7:4]  = upper_scan[3];
  assign scan_out[11:8] = 4'd0;

endmodule
