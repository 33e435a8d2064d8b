// ============================================================================
// txs_reset_x_tb.sv
// Control outputs known after reset from power-up
// ============================================================================

`timescale 1ns/1fs

module txs_reset_x_tb;

  localparam int RESET_MGMT_CYCLES = 16;
  localparam int SETTLE_MGMT_CYCLES = 8;
  localparam int RUN_MGMT_CYCLES   = 400;
  localparam int REGISTERS         = 64;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Periods of the bench runs, with the core clock 1 fs late as there
  real  period_ns = 0.7407;
  logic clk       = 1'b0;
  logic mgmt_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.000001;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #1.1 mgmt_clk = 1'b1;
    forever begin
      #3.2 mgmt_clk = ~mgmt_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n      = 1'b0;
  logic         mgmt_rst_n = 1'b0;
  logic         mgmt_rd_en = 1'b0;
  logic [5:0]   mgmt_addr  = '0;
  wire          smp_valid;
  wire  [767:0] smp_data;
  wire  [31:0]  mgmt_rd_data;
  wire          mgmt_sw_off_req;
  wire          mgmt_sw_off_ack;
  wire  [11:0]  scan_out;

  txs_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_valid       (1'b0),
    .sym_cfg         (1'b0),
    .sym_data        (192'd0),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .mgmt_rd_en      (mgmt_rd_en),
    .mgmt_addr       (mgmt_addr),
    .mgmt_rd_data    (mgmt_rd_data),
    .mgmt_sw_off_req (mgmt_sw_off_req),
    .mgmt_sw_off_ack (mgmt_sw_off_ack),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  txs_regulator u_regulator (
    .mgmt_clk   (mgmt_clk),
    .mode       (2'd0),
    .delay      (32'd20),
    .sw_off_req (mgmt_sw_off_req),
    .sw_off_ack (mgmt_sw_off_ack)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit failed = 1'b0;
  bit armed  = 1'b0;
  int checks = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("RESET X FAIL %s", reason);
      $fatal(1);
    end
  endfunction

  task automatic check_outputs(input string clock);
    if (!armed) begin
      return;
    end
    checks++;
    if ($isunknown(smp_valid)) begin
      fail($sformatf("smp_valid unknown at %s edge, %0.3f ns", clock, $realtime));
    end
    if ($isunknown(mgmt_sw_off_req)) begin
      fail($sformatf("mgmt_sw_off_req unknown at %s edge, %0.3f ns", clock, $realtime));
    end
    if ($isunknown(mgmt_rd_data)) begin
      fail($sformatf("mgmt_rd_data unknown at %s edge, %0.3f ns: %h", clock, $realtime, mgmt_rd_data));
    end
    for (int chain = 0; chain < 12; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        fail($sformatf("scan_out[%0d] unknown at %s edge, %0.3f ns", chain, clock, $realtime));
      end
    end
  endtask

  always @(negedge clk) begin
    check_outputs("clk");
  end

  always @(negedge mgmt_clk) begin
    check_outputs("mgmt_clk");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets from power-up, checks once both have acted, then a read of
  // every address and a run through the cold start of the sequencer.
  initial begin
    repeat (RESET_MGMT_CYCLES) @(negedge mgmt_clk);
    armed = 1'b1;
    repeat (SETTLE_MGMT_CYCLES) @(negedge mgmt_clk);
    rst_n      = 1'b1;
    mgmt_rst_n = 1'b1;

    repeat (SETTLE_MGMT_CYCLES) @(negedge mgmt_clk);
    for (int address = 0; address < REGISTERS; address++) begin
      mgmt_rd_en = 1'b1;
      mgmt_addr  = address[5:0];
      @(negedge mgmt_clk);
      mgmt_rd_en = 1'b0;
      @(negedge mgmt_clk);
    end

    repeat (RUN_MGMT_CYCLES) @(negedge mgmt_clk);
    if (mgmt_sw_off_req !== 1'b0) begin
      fail("the sequencer has not finished its cold start");
    end
    $display("outputs known from %0d mgmt_clk cycles into reset on, %0d checks, %0d registers read",
             RESET_MGMT_CYCLES, checks, REGISTERS);
    $display("RESET X PASS");
    $finish;
  end

endmodule
