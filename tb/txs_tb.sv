// ============================================================================
// txs_tb.sv
// Vector player and checker of txs_top
// ============================================================================

`timescale 1ns/1fs

// Folder of the vector files, ending in '/'
`ifndef TXS_CASE_DIR
`define TXS_CASE_DIR "tests/cases/"
`endif

module txs_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int RECORDS        = 65536;
  localparam int LATENCY_CYCLES = 10;
  localparam int DRAIN_CYCLES   = 2000;
  localparam int TAIL_CYCLES    = 40;
  localparam int RESET_CYCLES   = 12;
  localparam int DIMENSIONS     = 8;
  localparam int LANES          = 12;

  // Stimulus operations
  localparam logic [7:0] OP_END             = 8'h00;
  localparam logic [7:0] OP_WORD            = 8'h01;
  localparam logic [7:0] OP_WAIT_STATUS     = 8'h02;
  localparam logic [7:0] OP_CHECK_STATUS    = 8'h03;
  localparam logic [7:0] OP_RESET_ON        = 8'h04;
  localparam logic [7:0] OP_RESET_OFF       = 8'h05;
  localparam logic [7:0] OP_REGULATOR       = 8'h06;
  localparam logic [7:0] OP_MGMT_WAIT       = 8'h07;
  localparam logic [7:0] OP_DRAIN           = 8'h08;
  localparam logic [7:0] OP_MEASURE         = 8'h09;
  localparam logic [7:0] OP_MGMT_READ_FIRST = 8'h0A;
  localparam logic [7:0] OP_MGMT_PULSE      = 8'h0B;
  localparam logic [7:0] OP_WAIT_EXACT      = 8'h0C;
  localparam logic [7:0] OP_STATE_LENGTHS   = 8'h0D;
  localparam logic [7:0] OP_CLOCK_RATIO     = 8'h0E;
  localparam logic [7:0] OP_WAKE_LENGTH     = 8'h0F;

  // Expected operations
  localparam logic [7:0] EXPECT_END    = 8'h00;
  localparam logic [7:0] EXPECT_SAMPLE = 8'h01;

  // Sequencer states of STATUS.seq_state
  localparam logic [3:0] STATE_REQ_ON  = 4'd6;
  localparam logic [3:0] STATE_WAKE    = 4'd7;
  localparam logic [3:0] STATE_UNRESET = 4'd8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 0.7407;
  logic clk       = 1'b0;
  logic mgmt_clk  = 1'b0;

  // The core clock starts 1 fs late, so none of its edges falls on a
  // management clock edge and no result depends on the simulator's event
  // order. Where the two would meet, the management edge comes first.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      fail($sformatf("+period_ns=%f is not a period", period_ns));
    end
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

  logic         rst_n           = 1'b1;
  logic         mgmt_rst_n      = 1'b1;
  logic         sym_valid       = 1'b0;
  logic         sym_cfg         = 1'b0;
  logic [191:0] sym_data        = '0;
  logic         mgmt_rd_en      = 1'b0;
  logic [5:0]   mgmt_addr       = '0;
  logic         scan_en         = 1'b0;
  logic [11:0]  scan_in         = '0;
  wire          smp_valid;
  wire  [767:0] smp_data;
  wire  [31:0]  mgmt_rd_data;
  wire          mgmt_sw_off_req;
  wire          mgmt_sw_off_ack;
  wire  [11:0]  scan_out;

  txs_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_valid       (sym_valid),
    .sym_cfg         (sym_cfg),
    .sym_data        (sym_data),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .mgmt_rd_en      (mgmt_rd_en),
    .mgmt_addr       (mgmt_addr),
    .mgmt_rd_data    (mgmt_rd_data),
    .mgmt_sw_off_req (mgmt_sw_off_req),
    .mgmt_sw_off_ack (mgmt_sw_off_ack),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Regulator
  // ==========================================================================

  logic [1:0]  regulator_mode  = 2'd0;
  logic [31:0] regulator_delay = 32'd20;

  txs_regulator u_regulator (
    .mgmt_clk   (mgmt_clk),
    .mode       (regulator_mode),
    .delay      (regulator_delay),
    .sw_off_req (mgmt_sw_off_req),
    .sw_off_ack (mgmt_sw_off_ack)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit    failed         = 1'b0;
  int    current_record = -1;
  int    status_reads   = 0;
  string test_name      = "";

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
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us, at stimulus record %0d",
                   test_name, limit_us, current_record));
  end

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [1023:0] stimulus [RECORDS];
  logic [1023:0] expected [RECORDS];
  int unsigned   expected_words = 0;

  function automatic string vector_file(input string kind);
    string path;
    int    handle;

    path   = {`TXS_CASE_DIR, test_name, ".", kind, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      $fclose(handle);
    end
    return path;
  endfunction

  task automatic load_vectors;
    int last;

    // Records that a file does not reach keep op 0xff and are refused
    foreach (stimulus[i]) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    $readmemh(vector_file("stim"), stimulus);
    $readmemh(vector_file("exp"), expected);

    // Stimulus ops up to END
    last = -1;
    for (int i = 0; i < RECORDS; i++) begin
      if (stimulus[i][1023:1016] == OP_END) begin
        last = i;
        break;
      end
      if (stimulus[i] === '1) begin
        fail($sformatf("the stimulus file ends at record %0d without an END record", i));
        return;
      end
      if (stimulus[i][1023:1016] > OP_WAKE_LENGTH) begin
        fail($sformatf("stimulus record %0d has the unknown op 0x%02h", i, stimulus[i][1023:1016]));
        return;
      end
    end
    if (last < 0) begin
      fail("the stimulus file has no END record");
      return;
    end

    // Expected words up to END
    last = -1;
    for (int i = 0; i < RECORDS; i++) begin
      if (expected[i][1023:1016] == EXPECT_END) begin
        last = i;
        break;
      end
      if (expected[i] === '1) begin
        fail($sformatf("the expected file ends at record %0d without an end record", i));
        return;
      end
      if (expected[i][1023:1016] != EXPECT_SAMPLE) begin
        fail($sformatf("expected record %0d has the unknown op 0x%02h", i, expected[i][1023:1016]));
        return;
      end
    end
    if (last < 0) begin
      fail("the expected file has no end record");
      return;
    end
    expected_words = last;
  endtask

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  int unsigned  cycle           = 0;
  int unsigned  reset_low       = 0;
  int unsigned  reset_high      = 0;
  int unsigned  quiet_cycles    = 0;
  bit           core_reset_seen = 1'b0;
  bit           core_checks     = 1'b0;
  bit           accepting       = 1'b0;
  int           driven_record   = -1;
  int unsigned  input_cycles [$];
  int           input_records [$];
  int unsigned  seen_words      = 0;
  int           latency [DIMENSIONS] = '{default: -1};
  logic [767:0] last_smp_data   = '0;
  bit           measuring       = 1'b0;
  int unsigned  measured_words  = 0;
  realtime      measure_start   = 0.0;

  function automatic logic [95:0] dimension_of(input logic [767:0] word, input int k);
    return word[96*k +: 96];
  endfunction

  // Mismatch report, with a note when a dimension carries a neighbouring word
  task automatic report_mismatch(input int k, input logic [767:0] wanted);
    logic [95:0] got;
    logic [95:0] want;

    got  = dimension_of(smp_data, k);
    want = dimension_of(wanted, k);
    $display("mismatch: sample word %0d at cycle %0d (%0.3f ns), symbol word of stimulus record %0d, dimension %0d",
             seen_words, cycle, $realtime, input_records.size() > 0 ? input_records[0] : -1, k);
    $display("  expected %h", want);
    $display("  got      %h", got);
    for (int i = 0; i < LANES; i++) begin
      if (got[8*i +: 8] !== want[8*i +: 8]) begin
        $display("  lane %0d: expected 0x%h, got 0x%h", i, want[8*i +: 8], got[8*i +: 8]);
      end
    end
    if (seen_words > 0 && got === dimension_of(expected[seen_words - 1][767:0], k)) begin
      $display("  dimension %0d equals expected word %0d, one word late", k, seen_words - 1);
    end
    if (seen_words + 1 < expected_words && got === dimension_of(expected[seen_words + 1][767:0], k)) begin
      $display("  dimension %0d equals expected word %0d, one word early", k, seen_words + 1);
    end
  endtask

  task automatic check_sample_word;
    logic [1023:0] entry;
    logic [7:0]    mask;
    int            first_wrong;
    int unsigned   input_cycle;
    int unsigned   delay;

    if (seen_words >= expected_words) begin
      fail($sformatf("extra sample word at cycle %0d; the expected file holds %0d", cycle, expected_words));
      return;
    end
    entry = expected[seen_words];
    mask  = entry[775:768];

    // Data of the masked dimensions
    first_wrong = -1;
    for (int k = 0; k < DIMENSIONS; k++) begin
      if (mask[k] && dimension_of(smp_data, k) !== dimension_of(entry[767:0], k)) begin
        report_mismatch(k, entry[767:0]);
        if (first_wrong < 0) begin
          first_wrong = k;
        end
      end
    end
    if (first_wrong >= 0) begin
      fail($sformatf("sample word %0d at cycle %0d differs in dimension %0d: expected %h, got %h",
                     seen_words, cycle, first_wrong, dimension_of(entry[767:0], first_wrong),
                     dimension_of(smp_data, first_wrong)));
      return;
    end

    // Latency of the dimensions compared
    if (input_cycles.size() == 0) begin
      fail($sformatf("sample word %0d at cycle %0d has no symbol word to come from", seen_words, cycle));
      return;
    end
    input_cycle = input_cycles.pop_front();
    void'(input_records.pop_front());
    delay = cycle - input_cycle;
    for (int k = 0; k < DIMENSIONS; k++) begin
      if (mask[k]) begin
        if (latency[k] < 0) begin
          latency[k] = delay;
        end else if (latency[k] != delay) begin
          fail($sformatf("latency of dimension %0d moved from %0d to %0d cycles at sample word %0d",
                         k, latency[k], delay, seen_words));
          return;
        end
      end
    end
    if (delay != LATENCY_CYCLES) begin
      fail($sformatf("sample word %0d at cycle %0d came %0d cycles after its symbol word, not %0d",
                     seen_words, cycle, delay, LATENCY_CYCLES));
      return;
    end

    if (measuring) begin
      measured_words++;
    end
    seen_words++;
  endtask

  always @(posedge clk) begin
    cycle++;

    // Core reset as the design samples it
    if (rst_n === 1'b1) begin
      reset_low = 0;
      if (reset_high < 1000) begin
        reset_high++;
      end
      if (quiet_cycles < 1000) begin
        quiet_cycles++;
      end
    end else begin
      reset_high   = 0;
      quiet_cycles = 0;
      if (reset_low < 1000) begin
        reset_low++;
      end
    end

    // Words sampled from nine edges before the reset takes effect are discarded
    if (reset_low == 3) begin
      accepting       = 1'b0;
      core_reset_seen = 1'b1;
      while (input_cycles.size() > 0 && input_cycles[$] + 9 >= cycle) begin
        void'(input_cycles.pop_back());
        void'(input_records.pop_back());
      end
    end
    if (reset_high == 3 && core_reset_seen) begin
      accepting = 1'b1;
    end

    // Symbol words accepted
    if (accepting && sym_valid && !sym_cfg) begin
      input_cycles.push_back(cycle);
      input_records.push_back(driven_record);
    end

    // Sample words, judged once the first core reset has acted
    if (core_checks && $isunknown(smp_valid)) begin
      fail($sformatf("smp_valid is unknown at cycle %0d", cycle));
    end
    if (core_checks && smp_valid === 1'b1) begin
      check_sample_word();
    end

    // Held samples while smp_valid is low
    if (core_checks && quiet_cycles > RESET_CYCLES && smp_valid === 1'b0 && smp_data !== last_smp_data) begin
      fail($sformatf("smp_data changed at cycle %0d while smp_valid was low", cycle));
    end
    last_smp_data = smp_data;

    if (reset_low == 3) begin
      core_checks = 1'b1;
    end
  end

  // ==========================================================================
  // Management clock monitor
  // ==========================================================================

  int unsigned mgmt_low             = 0;
  int unsigned mgmt_high            = 0;
  int unsigned mgmt_edges           = 0;
  bit          mgmt_checks          = 1'b0;
  bit          mgmt_release_pending = 1'b0;

  always @(posedge mgmt_clk) begin
    mgmt_edges++;
    if (mgmt_checks && $isunknown(mgmt_rd_data)) begin
      fail($sformatf("mgmt_rd_data is unknown at %0.3f ns", $realtime));
    end
    if (mgmt_checks && $isunknown(mgmt_sw_off_req)) begin
      fail($sformatf("mgmt_sw_off_req is unknown at %0.3f ns", $realtime));
    end

    if (mgmt_rst_n === 1'b1) begin
      mgmt_low = 0;
      if (mgmt_high < 1000) begin
        mgmt_high++;
      end
    end else begin
      mgmt_high = 0;
      if (mgmt_low < 1000) begin
        mgmt_low++;
      end
    end
    if (mgmt_low == 3) begin
      mgmt_checks = 1'b1;
    end
  end

  // Management reset release
  always @(negedge mgmt_clk) begin
    if (mgmt_release_pending) begin
      mgmt_rst_n           = 1'b1;
      mgmt_release_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Reset cases
  // ==========================================================================

  // Management reset held for exactly record[1015:984] mgmt_clk cycles while
  // the player goes on driving words, then a read in the first accepted cycle.
  // The pulse starts 0.1 ns after the next clk falling edge, so that its
  // release stays inside the window that the model allows for RESET_OFF.
  task automatic mgmt_pulse(input logic [1023:0] record, input int index);
    logic [31:0] data;

    @(negedge clk);
    #0.1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (record[1015:984]) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;

    // First accepted cycle
    repeat (2) @(negedge mgmt_clk);
    if (mgmt_high != 2) begin
      fail($sformatf("MGMT_PULSE at stimulus record %0d: %0d edges high before the read, not 2", index, mgmt_high));
      return;
    end
    mgmt_rd_en = 1'b1;
    mgmt_addr  = record[5:0];
    @(negedge mgmt_clk);
    mgmt_rd_en = 1'b0;
    data       = mgmt_rd_data;
    status_reads++;
    if ((data & record[983:952]) !== record[951:920]) begin
      fail($sformatf("MGMT_PULSE at stimulus record %0d: register 0x%02h reads 0x%h in the first accepted cycle, wanted (x & 0x%h) == 0x%h",
                     index, record[5:0], data, record[983:952], record[951:920]));
    end
  endtask

  // WAIT_STATUS with a read in every mgmt_clk cycle, so that it ends a fixed
  // time after the register changes. Sweeps place their resets from here.
  task automatic wait_exact(input logic [1023:0] record);
    logic [31:0] data;
    int unsigned elapsed;

    idle_cycle();
    @(negedge mgmt_clk);
    mgmt_rd_en = 1'b1;
    mgmt_addr  = record[989:984];
    elapsed    = 0;
    forever begin
      @(negedge mgmt_clk);
      elapsed++;
      data = mgmt_rd_data;
      status_reads++;
      if ((data & record[983:952]) === record[951:920]) begin
        break;
      end
      if (elapsed >= record[31:0]) begin
        mgmt_rd_en = 1'b0;
        fail($sformatf("WAIT_EXACT at stimulus record %0d: register 0x%02h reads 0x%h after %0d mgmt cycles, wanted (x & 0x%h) == 0x%h",
                       current_record, record[989:984], data, elapsed, record[983:952], record[951:920]));
        return;
      end
    end
    mgmt_rd_en = 1'b0;
  endtask

  // ==========================================================================
  // Player
  // ==========================================================================

  logic [1:0] reset_pending = '0;
  logic [1:0] reset_level   = '1;

  // Resets asked for by RESET_ON and RESET_OFF, at a core clock falling edge
  task automatic apply_resets;
    if (reset_pending[0]) begin
      rst_n = reset_level[0];
    end
    if (reset_pending[1]) begin
      if (reset_level[1]) begin
        mgmt_release_pending = 1'b1;
      end else begin
        mgmt_rst_n           = 1'b0;
        mgmt_release_pending = 1'b0;
      end
    end
    reset_pending = '0;
  endtask

  task automatic drive_cycle(input logic valid, input logic cfg, input logic [191:0] data);
    @(negedge clk);
    apply_resets();
    sym_valid     = valid;
    sym_cfg       = cfg;
    sym_data      = data;
    driven_record = current_record;
  endtask

  task automatic idle_cycle;
    drive_cycle(1'b0, 1'b0, '0);
  endtask

  task automatic mgmt_read(input logic [5:0] address, output logic [31:0] data);
    @(negedge mgmt_clk);
    mgmt_rd_en = 1'b1;
    mgmt_addr  = address;
    @(negedge mgmt_clk);
    mgmt_rd_en = 1'b0;
    data       = mgmt_rd_data;
    status_reads++;
  endtask

  task automatic wait_status(input logic [1023:0] record);
    logic [31:0] data;
    int unsigned limit;
    int unsigned elapsed;

    limit   = record[31:0];
    elapsed = 0;
    idle_cycle();
    forever begin
      mgmt_read(record[989:984], data);
      elapsed += 2;
      if ((data & record[983:952]) === record[951:920]) begin
        break;
      end
      if (elapsed >= limit) begin
        fail($sformatf("WAIT_STATUS at stimulus record %0d: register 0x%02h reads 0x%h after %0d mgmt cycles, wanted (x & 0x%h) == 0x%h",
                       current_record, record[989:984], data, elapsed, record[983:952], record[951:920]));
        return;
      end
    end
  endtask

  task automatic check_status(input logic [1023:0] record);
    logic [31:0] data;

    idle_cycle();
    mgmt_read(record[989:984], data);
    if ((data & record[983:952]) !== record[951:920]) begin
      fail($sformatf("CHECK_STATUS at stimulus record %0d: register 0x%02h reads 0x%h, wanted (x & 0x%h) == 0x%h",
                     current_record, record[989:984], data, record[983:952], record[951:920]));
    end
  endtask

  // Read issued in the cycle whose rising edge is the third to sample mgmt_rst_n high
  task automatic read_first(input logic [1023:0] record);
    logic [31:0] data;
    int          edges;

    idle_cycle();
    if (mgmt_rst_n !== 1'b0 && !mgmt_release_pending) begin
      fail($sformatf("MGMT_READ_FIRST at stimulus record %0d: no management reset release under way", current_record));
      return;
    end
    edges = 0;
    forever begin
      @(negedge mgmt_clk);
      edges++;
      if (mgmt_rst_n === 1'b1 && mgmt_high == 2) begin
        break;
      end
      if (mgmt_high > 2 || edges > 8) begin
        fail($sformatf("MGMT_READ_FIRST at stimulus record %0d: the release was not caught in time", current_record));
        return;
      end
    end
    mgmt_rd_en = 1'b1;
    mgmt_addr  = record[989:984];
    @(negedge mgmt_clk);
    mgmt_rd_en = 1'b0;
    data       = mgmt_rd_data;
    status_reads++;
    if (mgmt_high != 3) begin
      fail($sformatf("MGMT_READ_FIRST at stimulus record %0d: the read missed the third edge", current_record));
      return;
    end
    if ((data & record[983:952]) !== record[951:920]) begin
      fail($sformatf("MGMT_READ_FIRST at stimulus record %0d: register 0x%02h reads 0x%h, wanted (x & 0x%h) == 0x%h",
                     current_record, record[989:984], data, record[983:952], record[951:920]));
    end
  endtask

  task automatic drain(input string what, input int unsigned limit);
    int unsigned waited;

    waited = 0;
    while (input_cycles.size() > 0) begin
      if (waited >= limit) begin
        fail($sformatf("%s: %0d symbol words still have no sample word after %0d cycles (sample words seen %0d)",
                       what, input_cycles.size(), limit, seen_words));
        return;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic measure(input logic [1023:0] record);
    realtime window_ns;

    if (record[1015:984] == 32'd1) begin
      measuring      = 1'b1;
      measured_words = 0;
      measure_start  = $realtime;
    end else if (record[1015:984] == 32'd2 && measuring) begin
      measuring = 1'b0;
      window_ns = $realtime - measure_start;
      if (window_ns <= 0.0) begin
        fail($sformatf("MEASURE at stimulus record %0d: empty window", current_record));
        return;
      end
      $display("FIGURE gbaud_per_dimension %.4f", 12.0 * measured_words / window_ns);
    end else begin
      fail($sformatf("MEASURE at stimulus record %0d: argument %0d out of order", current_record, record[1015:984]));
    end
  endtask

  task automatic finish_run;
    int unsigned waited;
    int          value;

    idle_cycle();

    // Every expected word, then no extra one
    waited = 0;
    while (seen_words < expected_words) begin
      if (waited >= DRAIN_CYCLES) begin
        fail($sformatf("END: %0d of %0d expected sample words seen after %0d cycles",
                       seen_words, expected_words, DRAIN_CYCLES));
        return;
      end
      @(negedge clk);
      waited++;
    end
    repeat (TAIL_CYCLES) @(negedge clk);
    if (measuring) begin
      fail("END: a MEASURE window was started and never stopped");
      return;
    end
    if (input_cycles.size() > 0) begin
      fail($sformatf("END: %0d accepted symbol words produced no sample word", input_cycles.size()));
      return;
    end

    // One latency for every dimension compared
    value = -1;
    for (int k = 0; k < DIMENSIONS; k++) begin
      if (latency[k] >= 0 && value >= 0 && latency[k] != value) begin
        fail($sformatf("latency differs between dimensions: %0d cycles in dimension %0d, %0d in an earlier one",
                       latency[k], k, value));
        return;
      end
      if (latency[k] >= 0) begin
        value = latency[k];
      end
    end
    if (value >= 0) begin
      $display("FIGURE latency_cycles %0d", value);
    end

    $display("run %s: %0d sample words compared, %0d status reads, ended at %0.3f us",
             test_name, seen_words, status_reads, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Sequencer state lengths and locked clocks
  // ==========================================================================

  // The clk period becomes exactly 1/arg0 of the 6.4 ns mgmt_clk period. Only
  // the first record may do so, at time 0, ahead of the first clock edge.
  task automatic clock_ratio(input logic [1023:0] record);
    if ($realtime != 0.0 || current_record != 0 || record[1015:984] == 0) begin
      fail($sformatf("CLOCK_RATIO at stimulus record %0d: only the first record may set a ratio, and not 0",
                     current_record));
      return;
    end
    period_ns = 6.4 / record[1015:984];
  endtask

  // STATUS is read in every mgmt_clk cycle until the sequencer shows the
  // state of arg0. Each state with a length in data[16k +: 16] must be seen
  // for exactly that many cycles. The first state seen may have begun before
  // the trace, so its length is not judged.
  task automatic state_lengths(input logic [1023:0] record);
    logic [3:0]  final_state;
    logic [3:0]  state;
    logic [3:0]  previous;
    logic [15:0] wanted;
    logic [15:0] checked;
    int unsigned limit;
    int unsigned elapsed;
    int unsigned length;
    bit          first;

    final_state = record[987:984];
    limit       = record[983:952];
    checked     = '0;
    elapsed     = 0;
    length      = 0;
    first       = 1'b1;
    previous    = 'x;

    idle_cycle();
    @(negedge mgmt_clk);
    mgmt_rd_en = 1'b1;
    mgmt_addr  = 6'h01;
    @(negedge mgmt_clk);
    forever begin
      @(negedge mgmt_clk);
      elapsed++;
      status_reads++;
      state = mgmt_rd_data[11:8];
      if (state === previous) begin
        length++;
      end else begin
        if (!first) begin
          wanted = record[16*previous +: 16];
          if (wanted != 0 && length != wanted) begin
            mgmt_rd_en = 1'b0;
            fail($sformatf("STATE_LENGTHS at stimulus record %0d: state %0d lasted %0d mgmt cycles, not %0d",
                           current_record, previous, length, wanted));
            return;
          end
          checked[previous] = 1'b1;
        end
        first    = (previous === 4'bx);
        previous = state;
        length   = 1;
      end
      if (state == final_state) begin
        break;
      end
      if (elapsed >= limit) begin
        mgmt_rd_en = 1'b0;
        fail($sformatf("STATE_LENGTHS at stimulus record %0d: state %0d not reached after %0d mgmt cycles",
                       current_record, final_state, elapsed));
        return;
      end
    end
    mgmt_rd_en = 1'b0;

    // Every state given a length must have been passed in full
    for (int code = 0; code < 16; code++) begin
      if (code < 12 && record[16*code +: 16] != 0 && !checked[code]) begin
        fail($sformatf("STATE_LENGTHS at stimulus record %0d: state %0d was not passed in full",
                       current_record, code));
        return;
      end
    end
  endtask

  // ==========================================================================
  // WAKE at the ports
  // ==========================================================================

  // The regulator moves the acknowledge between two mgmt_clk rising edges,
  // so the edge count at its fall names the last edge that saw it high.
  int unsigned ack_fall_edge = 0;
  bit          ack_fell      = 1'b0;

  always @(negedge mgmt_sw_off_ack) begin
    ack_fall_edge = mgmt_edges;
    ack_fell      = 1'b1;
  end

  // STATUS is read in every mgmt_clk cycle until the sequencer shows
  // UNRESET, and WAKE is counted from the acknowledge falling at the port.
  // After edge F, the last to see the acknowledge high, two synchronizer
  // flops take it at F+1 and F+2, WAKE starts at F+3, and a read registered
  // at edge E shows the state that edge E-1 left. UNRESET first read at edge E
  // thus gives a WAKE of E-4-F cycles.
  task automatic wake_length(input logic [1023:0] record);
    logic [3:0]  state;
    int unsigned limit;
    int unsigned elapsed;
    int unsigned cycles;
    bit          seen_req_on;
    bit          seen_wake;

    limit       = record[983:952];
    elapsed     = 0;
    seen_req_on = 1'b0;
    seen_wake   = 1'b0;

    idle_cycle();
    @(negedge mgmt_clk);
    ack_fell   = 1'b0;
    mgmt_rd_en = 1'b1;
    mgmt_addr  = 6'h01;
    forever begin
      @(negedge mgmt_clk);
      elapsed++;
      status_reads++;
      state = mgmt_rd_data[11:8];
      if (state === STATE_UNRESET) begin
        break;
      end
      if (state === STATE_REQ_ON && !seen_wake) begin
        seen_req_on = 1'b1;
      end
      if (state === STATE_WAKE && seen_req_on) begin
        seen_wake = 1'b1;
      end
      if (elapsed >= limit) begin
        mgmt_rd_en = 1'b0;
        fail($sformatf("WAKE_LENGTH at stimulus record %0d: UNRESET not read after %0d mgmt cycles (state %0d)",
                       current_record, elapsed, state));
        return;
      end
    end
    mgmt_rd_en = 1'b0;

    if (!seen_wake || !ack_fell) begin
      fail($sformatf("WAKE_LENGTH at stimulus record %0d: the trace did not see REQ_ON, the acknowledge fall and WAKE in turn",
                     current_record));
      return;
    end
    cycles = mgmt_edges - 4 - ack_fall_edge;
    $display("FIGURE wake_cycles %0d", cycles);
    if (cycles != record[1015:984]) begin
      fail($sformatf("WAKE_LENGTH at stimulus record %0d: WAKE lasted %0d mgmt cycles from the acknowledge, not %0d",
                     current_record, cycles, record[1015:984]));
    end
  endtask

  initial begin
    logic [1023:0] record;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no run named; give +test=<run>");
    end
    load_vectors();

    for (int i = 0; i < RECORDS; i++) begin
      current_record = i;
      record = stimulus[i];
      case (record[1023:1016])
        OP_END: begin
          finish_run();
          break;
        end
        OP_WORD: begin
          repeat (record[1015:984] == 0 ? 1 : record[1015:984]) begin
            drive_cycle(record[192], record[193], record[191:0]);
          end
        end
        OP_WAIT_STATUS: begin
          wait_status(record);
        end
        OP_CHECK_STATUS: begin
          check_status(record);
        end
        OP_RESET_ON: begin
          reset_pending |= record[985:984];
          reset_level   &= ~record[985:984];
        end
        OP_RESET_OFF: begin
          reset_pending |= record[985:984];
          reset_level   |= record[985:984];
        end
        OP_REGULATOR: begin
          if (record[1015:984] > 2) begin
            fail($sformatf("REGULATOR at stimulus record %0d: unknown mode %0d", i, record[1015:984]));
          end
          regulator_mode  = record[985:984];
          regulator_delay = record[983:952];
        end
        OP_MGMT_WAIT: begin
          idle_cycle();
          repeat (record[1015:984]) @(negedge mgmt_clk);
        end
        OP_DRAIN: begin
          idle_cycle();
          drain($sformatf("DRAIN at stimulus record %0d", i), DRAIN_CYCLES);
        end
        OP_MEASURE: begin
          measure(record);
        end
        OP_MGMT_READ_FIRST: begin
          read_first(record);
        end
        OP_WAIT_EXACT: begin
          wait_exact(record);
        end
        OP_MGMT_PULSE: begin
          automatic logic [1023:0] pulse_record = record;
          automatic int            pulse_index  = i;
          fork
            mgmt_pulse(pulse_record, pulse_index);
          join_none
        end
        OP_STATE_LENGTHS: begin
          state_lengths(record);
        end
        OP_CLOCK_RATIO: begin
          clock_ratio(record);
        end
        OP_WAKE_LENGTH: begin
          wake_length(record);
        end
        default: begin
          fail($sformatf("stimulus record %0d has the unknown op 0x%02h", i, record[1023:1016]));
        end
      endcase
    end
  end

endmodule
