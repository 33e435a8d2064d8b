// ============================================================================
// txs_sweep_probe.sv
// Crossing flops where each bench reset takes effect
// ============================================================================

`timescale 1ns/1fs

module txs_sweep_probe;

  // ==========================================================================
  // Flop groups
  // ==========================================================================

  // Each group prints as one bit string, in the order of its GROUP line
  localparam string MODE_FLOPS = {
    "u_decoder.mode_request",
    " u_power_seq.u_sync_mode.stage1",
    " u_power_seq.u_sync_mode.stage2",
    " u_power_seq.state[3:0]",
    " u_power_seq.release_flag",
    " u_power_seq.active_flag",
    " u_power_seq.clock_enable",
    " u_power_seq.unreset",
    " u_sync_release.stage1",
    " u_sync_release.stage2",
    " u_sync_active.stage1",
    " u_sync_active.stage2",
    " u_sync_clock_enable.stage1",
    " u_sync_clock_enable.stage2",
    " u_sync_unreset.stage1",
    " u_sync_unreset.stage2"
  };

  localparam string RELOAD_FLOPS = {
    "u_power_seq.state[3:0]",
    " u_power_seq.reload_request",
    " u_sync_reload_request.stage1",
    " u_sync_reload_request.stage2",
    " u_tap_engine.reload_state[2:0]",
    " u_tap_engine.reload_done",
    " u_power_seq.u_sync_reload_done.stage1",
    " u_power_seq.u_sync_reload_done.stage2"
  };

  localparam string STATUS_FLOPS = {
    "u_status.status_request",
    " u_status.u_sync_request.stage1",
    " u_status.u_sync_request.stage2",
    " u_status.status_acknowledge",
    " u_status.u_sync_acknowledge.stage1",
    " u_status.u_sync_acknowledge.stage2"
  };

  function automatic string mode_bits;
    return $sformatf("%b", {
      txs_tb.dut.u_decoder.mode_request,
      txs_tb.dut.u_power_seq.u_sync_mode.stage1,
      txs_tb.dut.u_power_seq.u_sync_mode.stage2,
      txs_tb.dut.u_power_seq.state,
      txs_tb.dut.u_power_seq.release_flag,
      txs_tb.dut.u_power_seq.active_flag,
      txs_tb.dut.u_power_seq.clock_enable,
      txs_tb.dut.u_power_seq.unreset,
      txs_tb.dut.u_sync_release.stage1,
      txs_tb.dut.u_sync_release.stage2,
      txs_tb.dut.u_sync_active.stage1,
      txs_tb.dut.u_sync_active.stage2,
      txs_tb.dut.u_sync_clock_enable.stage1,
      txs_tb.dut.u_sync_clock_enable.stage2,
      txs_tb.dut.u_sync_unreset.stage1,
      txs_tb.dut.u_sync_unreset.stage2
    });
  endfunction

  function automatic string reload_bits;
    return $sformatf("%b", {
      txs_tb.dut.u_power_seq.state,
      txs_tb.dut.u_power_seq.reload_request,
      txs_tb.dut.u_sync_reload_request.stage1,
      txs_tb.dut.u_sync_reload_request.stage2,
      txs_tb.dut.u_tap_engine.reload_state,
      txs_tb.dut.u_tap_engine.reload_done,
      txs_tb.dut.u_power_seq.u_sync_reload_done.stage1,
      txs_tb.dut.u_power_seq.u_sync_reload_done.stage2
    });
  endfunction

  function automatic string status_bits;
    return $sformatf("%b", {
      txs_tb.dut.u_status.status_request,
      txs_tb.dut.u_status.u_sync_request.stage1,
      txs_tb.dut.u_status.u_sync_request.stage2,
      txs_tb.dut.u_status.status_acknowledge,
      txs_tb.dut.u_status.u_sync_acknowledge.stage1,
      txs_tb.dut.u_status.u_sync_acknowledge.stage2
    });
  endfunction

  initial begin
    $display("PROBE GROUP mode %s", MODE_FLOPS);
    $display("PROBE GROUP reload %s", RELOAD_FLOPS);
    $display("PROBE GROUP status %s", STATUS_FLOPS);
  end

  // ==========================================================================
  // Reset effects
  // ==========================================================================

  // The flops are read before the edge updates them, which holds because
  // every one of them is written by a nonblocking assignment. The time is
  // copied to a real first, because Verilator 5.046 rounds $realtime to
  // whole nanoseconds inside a product.
  task automatic report(input string kind);
    real now_ns;

    now_ns = $realtime;
    $display("PROBE %s record=%0d time_ps=%0.3f mode=%s reload=%s status=%s",
             kind, txs_tb.current_record, now_ns * 1000.0, mode_bits(), reload_bits(), status_bits());
  endtask

  int unsigned core_low = 0;
  int unsigned mgmt_low = 0;

  // Third edge that samples the pin low
  always @(posedge txs_tb.clk) begin
    if (txs_tb.rst_n === 1'b1) begin
      core_low = 0;
    end else if (core_low < 3) begin
      core_low++;
      if (core_low == 3) begin
        report("core");
      end
    end
  end

  always @(posedge txs_tb.mgmt_clk) begin
    if (txs_tb.mgmt_rst_n === 1'b1) begin
      mgmt_low = 0;
    end else if (mgmt_low < 3) begin
      mgmt_low++;
      if (mgmt_low == 3) begin
        report("mgmt");
      end
    end
  end

endmodule

bind txs_tb txs_sweep_probe u_sweep_probe ();
