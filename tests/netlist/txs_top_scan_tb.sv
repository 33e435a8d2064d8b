// ============================================================================
// txs_top_scan_tb.sv
// Flush pattern through every scan chain of the top
// ============================================================================

`timescale 1ns/1ps

module txs_top_scan_tb;

  // Chain lengths and inversions traced from the netlists
  `include "txs_scan_chains.svh"

  localparam int          CHAINS       = TXS_TOP_CHAINS;
  localparam real         SHIFT_PERIOD = 10.0;
  localparam logic [3:0]  PATTERN      = 4'b0011;
  localparam int          EXTRA_CYCLES = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks shift from the tester's 100 MHz clock
  logic shift_clk = 1'b0;

  initial begin
    forever begin
      #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [11:0] scan_in = '0;
  wire         smp_valid;
  wire [767:0] smp_data;
  wire [31:0]  mgmt_rd_data;
  wire         mgmt_sw_off_req;
  wire [11:0]  scan_out;

  // Shift from power-up: every flop starts unknown, the resets stay released
  txs_top dut (
    .clk             (shift_clk),
    .rst_n           (1'b1),
    .sym_valid       (1'b0),
    .sym_cfg         (1'b0),
    .sym_data        (192'd0),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .mgmt_clk        (shift_clk),
    .mgmt_rst_n      (1'b1),
    .mgmt_rd_en      (1'b0),
    .mgmt_addr       (6'd0),
    .mgmt_rd_data    (mgmt_rd_data),
    .mgmt_sw_off_req (mgmt_sw_off_req),
    .mgmt_sw_off_ack (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("SCAN FAIL %s", reason);
      $fatal(1);
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Chain i takes the pattern from phase i, so neighbouring chains differ
  function automatic logic pattern_bit(input int chain, input int cycle);
    return PATTERN[(cycle + chain) % 4];
  endfunction

  int upper_clock_edges = 0;

  always @(posedge dut.u_tile4.clk) begin
    upper_clock_edges++;
  end

  initial begin
    int longest;
    int edges;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = TXS_TOP_CHAIN_LENGTH[chain] > longest ? TXS_TOP_CHAIN_LENGTH[chain] : longest;
    end

    // Output after n edges: the bit shifted in at edge n - length, or the
    // unknown power-up state of the last flop before that
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    while (edges < longest + EXTRA_CYCLES) begin
      @(posedge shift_clk);
      edges++;
      @(negedge shift_clk);

      // Shift conditions of tiles 4 to 7 (DR-03)
      if (mgmt_sw_off_req !== 1'b0) begin
        fail($sformatf("mgmt_sw_off_req is %b in shift, edge %0d", mgmt_sw_off_req, edges));
      end
      if (dut.u_tile4.rst_n !== 1'b1 || dut.u_tile7.rst_n !== 1'b1) begin
        fail($sformatf("reset of tiles 4 to 7 not released in shift, edge %0d", edges));
      end
      if (upper_clock_edges < edges - 1) begin
        fail($sformatf("clock of tiles 4 to 7 gave %0d edges in %0d shift cycles", upper_clock_edges, edges));
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < TXS_TOP_CHAIN_LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            fail($sformatf("scan_out[%0d] known after %0d edges, before the first bit could pass %0d flops",
                           chain, edges, TXS_TOP_CHAIN_LENGTH[chain]));
          end
        end else begin
          expected = pattern_bit(chain, edges - TXS_TOP_CHAIN_LENGTH[chain]) ^ TXS_TOP_CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            fail($sformatf("scan_out[%0d] is %b after %0d edges, expected %b (%0d flops, %s)", chain,
                           scan_out[chain], edges, expected, TXS_TOP_CHAIN_LENGTH[chain],
                           TXS_TOP_CHAIN_INVERTS[chain] ? "inverting" : "non-inverting"));
          end
        end
        scan_in[chain] = pattern_bit(chain, edges);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, pattern seen for %0d edges", chain, TXS_TOP_CHAIN_LENGTH[chain],
               TXS_TOP_CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", edges - TXS_TOP_CHAIN_LENGTH[chain] + 1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
