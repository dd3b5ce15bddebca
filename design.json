{
  "top": "kakapo_iwu",
  "files": [
    "rtl/iwu_sync.v",
    "rtl/iwu_reset.v",
    "rtl/iwu_clock_gate.v",
    "rtl/iwu_sram_512x64.v",
    "rtl/iwu_sram_256x64.v",
    "rtl/iwu_sram_512x32.v",
    "rtl/iwu_sram_512x16.v",
    "rtl/iwu_rx.v",
    "rtl/iwu_reasm.v",
    "rtl/iwu_buf.v",
    "rtl/iwu_encap.v",
    "rtl/iwu_mac.v",
    "rtl/iwu_cfg.v",
    "rtl/kakapo_iwu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "utp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "utp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iwu_tb",
    "files": [
      "tb/iwu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=walks",
      "+test=errors",
      "+test=buffer",
      "+test=config",
      "+test=mac",
      "+test=fairness",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=utp_reset +verilator+rand+reset+2 +verilator+seed+9",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iwu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
