{
  "top": "txs_top",
  "files": [
    "build/txs_top_eco/src/rtl/txs_csa_pkg.sv",
    "build/txs_top_eco/src/rtl/txs_clamp.sv",
    "build/txs_top_eco/src/rtl/txs_clock_gate.sv",
    "build/txs_top_eco/src/rtl/txs_cmd_decoder.sv",
    "build/txs_top_eco/src/rtl/txs_csa_adder.sv",
    "build/txs_top_eco/src/rtl/txs_csa_tree.sv",
    "build/txs_top_eco/src/rtl/txs_egress.sv",
    "build/txs_top_eco/src/rtl/txs_gated_register.sv",
    "build/txs_top_eco/src/rtl/txs_ingress.sv",
    "build/txs_top_eco/src/rtl/txs_mbist.sv",
    "build/txs_top_eco/src/rtl/txs_power_seq.sv",
    "build/txs_top_eco/src/rtl/txs_precoder.sv",
    "build/txs_top_eco/src/rtl/txs_preemph.sv",
    "build/txs_top_eco/src/rtl/txs_reset_sync.sv",
    "build/txs_top_eco/src/rtl/txs_shaper.sv",
    "build/txs_top_eco/src/rtl/txs_shift_saturate.sv",
    "build/txs_top_eco/src/rtl/txs_sram.sv",
    "build/txs_top_eco/src/rtl/txs_status.sv",
    "build/txs_top_eco/src/rtl/txs_sync.sv",
    "build/txs_top_eco/src/rtl/txs_tap_engine.sv",
    "build/txs_top_eco/src/rtl/txs_tap_regs.sv",
    "build/txs_top_eco/src/rtl/txs_tile.sv",
    "build/txs_top_eco/src/rtl/txs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "mgmt_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "build/txs_top_eco/src/tb/txs_regulator.sv",
      "build/txs_top_eco/src/tb/txs_tb.sv"
    ],
    "inc": [],
    "defines": {
      "TXS_CASE_DIR": "\"build/txs_top_eco/src/tests/cases/\""
    },
    "data": [
      "build/txs_top_eco/src/tests/cases"
    ],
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
  "model": "build/txs_top_eco/src/model/txs_model.py",
  "macros": [
    "fakeram_256x128",
    "txs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/txs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbaud_per_dimension",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
