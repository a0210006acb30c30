{
  "top": "moose_tdl",
  "files": [
    "rtl/tdl_sync.sv",
    "rtl/tdl_reset.sv",
    "rtl/tdl_clock_gate.sv",
    "rtl/tdl_sram.sv",
    "rtl/tdl_write_interleaver.sv",
    "rtl/tdl_delay_generator.sv",
    "rtl/tdl_crossbar.sv",
    "rtl/tdl_fir.sv",
    "rtl/tdl_gain_ramp.sv",
    "rtl/tdl_path.sv",
    "rtl/tdl_apb_regs.sv",
    "rtl/tdl_commit.sv",
    "rtl/tdl_combiner.sv",
    "rtl/tdl_output_scale.sv",
    "rtl/moose_tdl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moose_tdl_tb",
    "files": [
      "tb/moose_tdl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reconfig",
      "+test=commit",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=gaps",
      "+test=limits",
      "+test=ramp",
      "+test=rounding",
      "+test=random +seed=1",
      "+test=random_reset +seed=2",
      "+test=commit_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdl_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tdl_path"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/moose_tdl.mk",
    "sdc": [
      "constraints/moose_tdl.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_vectors_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
