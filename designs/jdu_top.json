{
  "top": "jdu_top",
  "files": [
    "rtl/jdu_pkg.sv",
    "rtl/jdu_clock_gate.sv",
    "rtl/jdu_sram_64x64.sv",
    "rtl/jdu_queue_lane.sv",
    "rtl/jdu_lane_queues.sv",
    "rtl/jdu_slice_in.sv",
    "rtl/jdu_flow_pipe.sv",
    "rtl/jdu_slice.sv",
    "rtl/jdu_reset_sync.sv",
    "rtl/jdu_bit_sync.sv",
    "rtl/jdu_chain_table.sv",
    "rtl/jdu_cpl_group.sv",
    "rtl/jdu_cpl_host.sv",
    "rtl/jdu_cpl_path.sv",
    "rtl/jdu_cpl_pipe.sv",
    "rtl/jdu_ingress.sv",
    "rtl/jdu_ingress_pool.sv",
    "rtl/jdu_lane_arbiter.sv",
    "rtl/jdu_lane_fifo.sv",
    "rtl/jdu_lane_xbar.sv",
    "rtl/jdu_regs.sv",
    "rtl/jdu_top_fifo.sv",
    "rtl/jdu_top_rr_arbiter.sv",
    "rtl/jdu_top_skid.sv",
    "rtl/jdu_top_updown.sv",
    "rtl/jdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jdu_tb",
    "files": [
      "tb/jdu_tb_pkg.sv",
      "tb/jdu_lane_engine.sv",
      "tb/jdu_ref_model.sv",
      "tb/jdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=rate",
      "+test=peak",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=stopped_lane",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/jdu_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "jdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jdu_top/config.mk",
    "sdc": [
      "constraints/jdu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_issues_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
