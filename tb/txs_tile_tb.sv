// ============================================================================
// txs_tile_tb.sv
// Cycle vector player and checker of txs_tile
// ============================================================================

`timescale 1ns/1fs

module txs_tile_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int RECORDS = 16384;
  localparam int LANES   = 12;

  // Record operations, the same in both files
  localparam logic [7:0] OP_END   = 8'h00;
  localparam logic [7:0] OP_CYCLE = 8'h01;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns = 0.7407;
  logic clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      fail($sformatf("+period_ns=%f is not a period", period_ns));
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n     = 1'b0;
  logic        sym_valid = 1'b0;
  logic [23:0] sym_data  = '0;
  logic [31:0] tap_data  = '0;
  logic [1:0]  tap_addr  = '0;
  logic        tap_write = 1'b0;
  logic        tap_swap  = 1'b0;
  logic        scan_en   = 1'b0;
  logic [3:0]  scan_in   = '0;
  wire         smp_valid;
  wire  [95:0] smp_data;
  wire  [3:0]  scan_out;

  txs_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .tap_data  (tap_data),
    .tap_addr  (tap_addr),
    .tap_write (tap_write),
    .tap_swap  (tap_swap),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit    failed    = 1'b0;
  int    cycle     = -1;
  string test_name = "";

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $fatal(1);
    end
  endfunction

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 50.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us, at cycle %0d", test_name, limit_us, cycle));
  end

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [127:0] stimulus [RECORDS];
  logic [127:0] expected [RECORDS];
  int           cycles = 0;

  function automatic string vector_file(input string kind);
    string path;
    int    handle;

    path   = {"tests/cases/", test_name, ".", kind, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      $fclose(handle);
    end
    return path;
  endfunction

  // Records that a file does not reach keep op 0xff and are refused
  task automatic load_vectors;
    foreach (stimulus[i]) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    $readmemh(vector_file("stim"), stimulus);
    $readmemh(vector_file("exp"), expected);

    cycles = -1;
    for (int i = 0; i < RECORDS; i++) begin
      if (stimulus[i][127:120] != expected[i][127:120]) begin
        fail($sformatf("record %0d has op 0x%02h in the stimulus file and 0x%02h in the expected file",
                       i, stimulus[i][127:120], expected[i][127:120]));
        return;
      end
      if (stimulus[i][127:120] == OP_END) begin
        cycles = i;
        break;
      end
      if (stimulus[i][127:120] != OP_CYCLE) begin
        fail($sformatf("record %0d has the unknown op 0x%02h", i, stimulus[i][127:120]));
        return;
      end
    end
    if (cycles <= 0) begin
      fail("the vector files hold no cycle before their END record");
    end
  endtask

  // ==========================================================================
  // Checker
  // ==========================================================================

  task automatic check_outputs(input logic [127:0] record);
    logic [95:0] want;

    if (!record[97]) begin
      return;
    end
    if (smp_valid !== record[96]) begin
      fail($sformatf("cycle %0d: smp_valid is %b, expected %b", cycle, smp_valid, record[96]));
      return;
    end
    want = record[95:0];
    if (record[96] && smp_data !== want) begin
      $display("mismatch at cycle %0d (%0.3f ns)", cycle, $realtime);
      $display("  expected %h", want);
      $display("  got      %h", smp_data);
      for (int i = 0; i < LANES; i++) begin
        if (smp_data[8*i +: 8] !== want[8*i +: 8]) begin
          $display("  lane %0d: expected 0x%h, got 0x%h", i, want[8*i +: 8], smp_data[8*i +: 8]);
        end
      end
      fail($sformatf("cycle %0d: smp_data differs: expected %h, got %h", cycle, want, smp_data));
    end
  endtask

  // ==========================================================================
  // Player
  // ==========================================================================

  // Outputs of a cycle are judged and its inputs driven at the falling edge
  // inside it, so the rising edge that ends the cycle samples them.
  initial begin
    logic [127:0] record;
    int unsigned  words;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no run named; give +test=<run>");
    end
    load_vectors();

    words = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      cycle = i;
      check_outputs(expected[i]);
      if (expected[i][97] && expected[i][96]) begin
        words++;
      end
      record    = stimulus[i];
      rst_n     = record[61];
      sym_valid = record[60];
      tap_swap  = record[59];
      tap_write = record[58];
      tap_addr  = record[57:56];
      tap_data  = record[55:24];
      sym_data  = record[23:0];
    end

    $display("run %s: %0d cycles, %0d sample words compared", test_name, cycles, words);
    $display("BENCH PASS");
    $finish;
  end

endmodule
