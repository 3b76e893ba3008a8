{
  "top": "caulk_zf",
  "files": [
    "build/lp/src/rtl/czf_sync.v",
    "build/lp/src/rtl/czf_reset_sync.v",
    "build/lp/src/rtl/czf_clock_gate.v",
    "build/lp/src/rtl/czf_sram_2p256x16.v",
    "build/lp/src/rtl/czf_divider.v",
    "build/lp/src/rtl/czf_cfg_port.v",
    "build/lp/src/rtl/czf_cfg_regs.v",
    "build/lp/src/rtl/czf_trk_in.v",
    "build/lp/src/rtl/czf_slot_ctx.v",
    "build/lp/src/rtl/czf_layer_table.v",
    "build/lp/src/rtl/czf_hit_xform.v",
    "build/lp/src/rtl/czf_vote_seq.v",
    "build/lp/src/rtl/czf_vote_lane.v",
    "build/lp/src/rtl/czf_bank_ctrl.v",
    "build/lp/src/rtl/czf_peak_search.v",
    "build/lp/src/rtl/czf_centroid.v",
    "build/lp/src/rtl/czf_refit.v",
    "build/lp/src/rtl/czf_res_out.v",
    "build/lp/src/rtl/caulk_zf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "czf_tb",
    "files": [
      "build/lp/src/tb/czf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=reset_sweep",
      "+test=malformed",
      "+test=range",
      "+test=reuse",
      "+test=random",
      "+test=swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/czf_model.tcl",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/caulk_zf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
