{
  "top": "marmot_fbc",
  "files": [
    "rtl/fbc_sync.v",
    "rtl/fbc_rst_sync.v",
    "rtl/fbc_rst_retime.v",
    "rtl/fbc_clk_gate.v",
    "rtl/fbc_clk_mux.v",
    "rtl/fbc_sram_1p.v",
    "rtl/fbc_sram_2p.v",
    "rtl/fbc_clkgen.v",
    "rtl/fbc_rstgen.v",
    "rtl/fbc_lane_queue.v",
    "rtl/fbc_lane_merge.v",
    "rtl/fbc_lane_window.v",
    "rtl/fbc_lane.v",
    "rtl/fbc_hash.v",
    "rtl/fbc_bank.v",
    "rtl/fbc_spill.v",
    "rtl/fbc_classify.v",
    "rtl/fbc_list.v",
    "rtl/fbc_result.v",
    "rtl/fbc_ahb.v",
    "rtl/fbc_control.v",
    "rtl/marmot_fbc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 4.629,
      "target_ns": 4.629
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marmot_fbc_tb",
    "files": [
      "model/fbc_model.sv",
      "tb/fbc_ahb_checker.sv",
      "tb/marmot_fbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lines",
      "+test=cells",
      "+test=conflicts",
      "+test=pingpong",
      "+test=flush",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=workload",
      "+test=overload",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fbc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
