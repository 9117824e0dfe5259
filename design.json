{
  "top": "rdoq",
  "files": [
    "rtl/rdoq_pkg.sv",
    "rtl/rdoq.sv",
    "rtl/rdoq_buffer_alloc.sv",
    "rtl/rdoq_buffer_ctx.sv",
    "rtl/rdoq_buffer_out.sv",
    "rtl/rdoq_buffer_scan.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_core_fill.sv",
    "rtl/rdoq_core_loop.sv",
    "rtl/rdoq_core_mul.sv",
    "rtl/rdoq_core_post.sv",
    "rtl/rdoq_core_quant.sv",
    "rtl/rdoq_core_rates.sv",
    "rtl/rdoq_core_sign.sv",
    "rtl/rdoq_cost_build.sv",
    "rtl/rdoq_cost_last.sv",
    "rtl/rdoq_cost_queue.sv",
    "rtl/rdoq_cost_sdh.sv",
    "rtl/rdoq_ctx_load.sv",
    "rtl/rdoq_dispatch.sv",
    "rtl/rdoq_dispatch_choice.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_lane_buffer.sv",
    "rtl/rdoq_lane_core.sv",
    "rtl/rdoq_lane_cost.sv",
    "rtl/rdoq_out_merge.sv",
    "rtl/rdoq_regs.sv",
    "rtl/rdoq_regs_config.sv",
    "rtl/rdoq_regs_counters.sv",
    "rtl/rdoq_reset_tree.sv",
    "rtl/rdoq_skid.sv",
    "rtl/rdoq_sram_coef.sv",
    "rtl/rdoq_sram_ctx.sv",
    "rtl/rdoq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rdoq_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1 +poll +stray",
      "+test=random +seed=2 +bp +poll +cut +out_bound",
      "+test=directed",
      "+test=ctx +cut",
      "+test=nosdh",
      "+test=framing",
      "+test=reset_compute +clear",
      "+test=reset_fabric +clear",
      "+test=reset_both +clear",
      "+test=ahb +out_bound +clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdoq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}