// ============================================================================
// txs_id_tb.sv
// ID register read from a top netlist
// ============================================================================

`timescale 1ns/1fs

module txs_id_tb;

  localparam int         RESET_MGMT_CYCLES  = 16;
  localparam int         SETTLE_MGMT_CYCLES = 8;
  localparam logic [5:0] ID_ADDRESS         = 6'h00;
  localparam logic [5:0] IDLE_ADDRESS       = 6'h3f;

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
  logic [5:0]   mgmt_addr  = IDLE_ADDRESS;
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
  // Read of the ID
  // ==========================================================================

  logic [31:0] expected_id;

  function automatic void fail(input string reason);
    $display("ID FAIL %s", reason);
    $fatal(1);
  endfunction

  // Both resets, then one read strobe at address 0x00. The data is checked
  // in the cycle after the strobe, with the address already moved away, so
  // that only the read register can give the value.
  initial begin
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      fail("no +expected_id=HEX given");
    end

    repeat (RESET_MGMT_CYCLES) @(negedge mgmt_clk);
    rst_n      = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (SETTLE_MGMT_CYCLES) @(negedge mgmt_clk);
    if (mgmt_rd_data !== 32'd0) begin
      fail($sformatf("mgmt_rd_data reads 0x%h before the first read, 0x00000000 expected", mgmt_rd_data));
    end

    mgmt_rd_en = 1'b1;
    mgmt_addr  = ID_ADDRESS;
    @(negedge mgmt_clk);
    mgmt_rd_en = 1'b0;
    mgmt_addr  = IDLE_ADDRESS;
    $display("ID read 0x%h at address 0x%h, 0x%h expected", mgmt_rd_data, ID_ADDRESS, expected_id);
    if (mgmt_rd_data !== expected_id) begin
      fail($sformatf("read 0x%h, 0x%h expected", mgmt_rd_data, expected_id));
    end

    $display("ID PASS");
    $finish;
  end

endmodule
