{
  "top": "caulk_zf",
  "files": [
    "build/mbist/src/rtl/czf_sync.v",
    "build/mbist/src/rtl/czf_reset_sync.v",
    "build/mbist/src/rtl/czf_clock_gate.v",
    "build/mbist/src/rtl/czf_sram_2p256x16.v",
    "build/mbist/src/rtl/czf_divider.v",
    "build/mbist/src/rtl/czf_cfg_port.v",
    "build/mbist/src/rtl/czf_cfg_regs.v",
    "build/mbist/src/rtl/czf_trk_in.v",
    "build/mbist/src/rtl/czf_slot_ctx.v",
    "build/mbist/src/rtl/czf_layer_table.v",
    "build/mbist/src/rtl/czf_hit_xform.v",
    "build/mbist/src/rtl/czf_vote_seq.v",
    "build/mbist/src/rtl/czf_vote_lane.v",
    "build/mbist/src/rtl/czf_bank_ctrl.v",
    "build/mbist/src/rtl/czf_peak_search.v",
    "build/mbist/src/rtl/czf_centroid.v",
    "build/mbist/src/rtl/czf_refit.v",
    "build/mbist/src/rtl/czf_res_out.v",
    "build/mbist/src/rtl/czf_mbist.v",
    "build/mbist/src/rtl/czf_mbist_column.v",
    "build/mbist/src/rtl/czf_mbist_bank.v",
    "build/mbist/src/rtl/caulk_zf.v"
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
      "build/mbist/src/tb/czf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mbist/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lone +mbist=idle",
      "+test=backpressure +mbist=flight,pause",
      "+test=registers +mbist=ratio,registers",
      "+test=resets +mbist=resets,capture",
      "+test=resets +seed=2 +mbist=cut",
      "+test=reset_sweep +mbist=faults +part=0",
      "+test=malformed +mbist=faults +part=1",
      "+test=range +mbist=heavy",
      "+test=reuse +mbist=faults +part=2",
      "+test=random +mbist=workload",
      "+test=swap +mbist=faults +part=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/mbist/src/model/czf_model.tcl",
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
