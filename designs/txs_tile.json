{
  "top": "txs_tile",
  "files": [
    "rtl/txs_csa_pkg.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_csa_adder.sv",
    "rtl/txs_csa_tree.sv",
    "rtl/txs_gated_register.sv",
    "rtl/txs_precoder.sv",
    "rtl/txs_preemph.sv",
    "rtl/txs_shaper.sv",
    "rtl/txs_shift_saturate.sv",
    "rtl/txs_tap_regs.sv",
    "rtl/txs_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6666, "target_ns": 0.6666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "txs_tb",
    "files": [
      "rtl/txs_clamp.sv",
      "rtl/txs_cmd_decoder.sv",
      "rtl/txs_egress.sv",
      "rtl/txs_ingress.sv",
      "rtl/txs_mbist.sv",
      "rtl/txs_power_seq.sv",
      "rtl/txs_reset_sync.sv",
      "rtl/txs_sram.sv",
      "rtl/txs_status.sv",
      "rtl/txs_sync.sv",
      "rtl/txs_tap_engine.sv",
      "rtl/txs_top.sv",
      "tb/txs_regulator.sv",
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=power",
      "+test=handshake",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both",
      "+test=bist",
      "+test=reset_lengths",
      "+test=reset_random",
      "+test=reset_sweep",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txs_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/txs_tile.mk",
    "sdc": ["constraints/txs_tile_func.sdc"]
  },
  "goal": {"figure": "bench_gbaud_per_dimension", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
