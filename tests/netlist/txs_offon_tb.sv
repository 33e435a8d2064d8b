// ============================================================================
// txs_offon_tb.sv
// Off-on cycle of the netlists with switched state unknown
// ============================================================================

`timescale 1ns/1fs

module txs_offon_tb;

  // Vector player and sample checker, around the netlist as dut
  txs_tb u_player ();

  // Force tasks and flop lists of the netlists under test
  `include "txs_netlist_state.svh"

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit    failed = 1'b0;
  string cause  = "";

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("NETLIST FAIL %s%s", reason, cause);
      $fatal(1);
    end
  endfunction

  // ==========================================================================
  // Rail of tiles 4 to 7
  // ==========================================================================

  // The regulator acknowledge is the rail: high while VDD_SW is off. Every
  // output and state element of tiles 4 to 7 is unknown while it is off, and
  // their state is still unknown when it returns, until the design sets it.
  bit rail_off    = 1'b0;
  int off_periods = 0;

  // A regulator may lower the acknowledge up to 1.5 us before VDD_SW is in
  // regulation. Until then the outputs of tiles 4 to 7 stay forced unknown
  // and their clock is held unknown, so no reset or tap write can set their
  // state.
  localparam realtime SETTLE_NS = 1500.0;
  localparam realtime MGMT_NS   = 6.4;

  bit      settling     = 1'b0;
  realtime ack_fell     = 0.0;
  realtime reset_gone   = 0.0;
  bit      reset_early  = 1'b0;
  int      settle_count = 0;

  task automatic hold_switched_clock;
    force u_player.dut.u_tile4.clk = 1'bx;
    force u_player.dut.u_tile5.clk = 1'bx;
    force u_player.dut.u_tile6.clk = 1'bx;
    force u_player.dut.u_tile7.clk = 1'bx;
  endtask

  task automatic release_switched_clock;
    release u_player.dut.u_tile4.clk;
    release u_player.dut.u_tile5.clk;
    release u_player.dut.u_tile6.clk;
    release u_player.dut.u_tile7.clk;
  endtask

  always @(u_player.mgmt_sw_off_ack) begin
    if (u_player.mgmt_sw_off_ack === 1'b1 && !rail_off) begin
      rail_off = 1'b1;
      settling = 1'b0;
      off_periods++;
      switched_rail_off();
      #0.001;
      if (!switched_outputs_unknown()) begin
        fail($sformatf("outputs of tiles 4 to 7 still known after the rail went off at %0.3f ns", $realtime));
      end
    end else if (u_player.mgmt_sw_off_ack === 1'b0 && rail_off) begin
      rail_off    = 1'b0;
      settling    = 1'b1;
      ack_fell    = $realtime;
      reset_early = 1'b0;
      hold_switched_clock();
      switched_rail_off();
      #0.001;
      if (switched_flops_known() != 0) begin
        fail($sformatf("%0d flops of tiles 4 to 7 known as the rail returned at %0.3f ns",
                       switched_flops_known(), $realtime));
      end
      fork
        settle(off_periods);
      join_none
    end
  end

  // The rail settles only if it stayed on since the acknowledge fell
  task automatic settle(input int period);
    #(SETTLE_NS - 0.001);
    if (!settling || period != off_periods) begin
      return;
    end
    if (switched_flops_known() != 0) begin
      fail($sformatf("%0d flops of tiles 4 to 7 known while the rail settled, at %0.3f ns",
                     switched_flops_known(), $realtime));
    end
    settling = 1'b0;
    settle_count++;
    $display("rail settled at %0.3f ns, %0.1f ns after the acknowledge fell, reset of tiles 4 to 7 %s",
             $realtime, $realtime - ack_fell,
             reset_early ? "already released" : "still asserted");
    release_switched_clock();
    switched_rail_on();
  endtask

  // ==========================================================================
  // Reset of tiles 4 to 7
  // ==========================================================================

  // The reset must still be asserted when the rail settles, or the state
  // that it should clear stays unknown and reaches the outputs once the
  // clamps open. A failure after such a release names it.
  wire [3:0] switched_reset_n = {u_player.dut.u_tile7.rst_n, u_player.dut.u_tile6.rst_n,
                                 u_player.dut.u_tile5.rst_n, u_player.dut.u_tile4.rst_n};

  always @(switched_reset_n) begin
    if (switched_reset_n !== 4'b0000 && !$isunknown(switched_reset_n) && ack_fell > 0.0
        && reset_gone < ack_fell) begin
      reset_gone = $realtime;
      $display("reset of tiles 4 to 7 released at %0.3f ns, %0.1f mgmt_clk cycles after the acknowledge fell",
               $realtime, (reset_gone - ack_fell) / MGMT_NS);
      if (settling) begin
        reset_early = 1'b1;
        cause = $sformatf({"; the reset of tiles 4 to 7 was released at %0.3f ns, %0.1f mgmt_clk cycles after",
                           " the acknowledge fell and %0.1f ns before VDD_SW settled"},
                          reset_gone, (reset_gone - ack_fell) / MGMT_NS, ack_fell + SETTLE_NS - reset_gone);
      end
    end
  end

  // ==========================================================================
  // Always-on state and outputs
  // ==========================================================================

  // Checks start when the request for the 100G cycle rises, once the
  // prologue has set every always-on flop.
  logic last_request = 1'bx;
  bit   armed        = 1'b0;
  int   checks       = 0;

  always @(negedge u_player.mgmt_clk) begin
    if (last_request === 1'b0 && u_player.mgmt_sw_off_req === 1'b1 && !armed) begin
      armed = 1'b1;
      $display("checks of always-on flops and outputs start at %0.3f ns", $realtime);
    end
    last_request = u_player.mgmt_sw_off_req;
  end

  task automatic check_known(input string clock);
    string flop;

    if (!armed) begin
      return;
    end
    checks++;
    if (!always_on_flops_known()) begin
      flop = first_unknown_always_on_flop();
      fail($sformatf("always-on flop %s unknown at %s edge, %0.3f ns", flop, clock, $realtime));
    end
    if ($isunknown(u_player.smp_valid) || $isunknown(u_player.smp_data)) begin
      fail($sformatf("sample outputs unknown at %0.3f ns: valid %b, data %h", $realtime,
                     u_player.smp_valid, u_player.smp_data));
    end
    if ($isunknown(u_player.mgmt_rd_data) || $isunknown(u_player.mgmt_sw_off_req)) begin
      fail($sformatf("management outputs unknown at %0.3f ns: read data %h, request %b", $realtime,
                     u_player.mgmt_rd_data, u_player.mgmt_sw_off_req));
    end
    if ($isunknown(u_player.scan_out)) begin
      fail($sformatf("scan_out unknown at %0.3f ns: %b", $realtime, u_player.scan_out));
    end
  endtask

  always @(negedge u_player.clk) begin
    check_known("clk");
  end

  always @(negedge u_player.mgmt_clk) begin
    check_known("mgmt_clk");
  end

  // ==========================================================================
  // End of the run
  // ==========================================================================

  // The player ends the run after its last sample word. The cold start and
  // the 100G cycle each take the rail off once.
  final begin
    if (failed) begin
      $display("NETLIST FAIL see above");
    end else if (u_player.failed) begin
      $display("NETLIST FAIL the vector player failed, see above%s", cause);
    end else if (off_periods < 2 || settle_count < off_periods || !armed || checks == 0) begin
      $display("NETLIST FAIL %0d rail-off periods, %0d settled, checks %s, %0d checks made", off_periods,
               settle_count, armed ? "armed" : "never armed", checks);
    end else begin
      $display("rail off %0d times and settled %0d times, %0d state elements of tiles 4 to 7 made unknown, %0d always-on flops checked %0d times",
               off_periods, settle_count, SWITCHED_STATE_ELEMENTS, ALWAYS_ON_FLOPS, checks);
      $display("NETLIST PASS");
    end
  end

endmodule
