{
  "top": "alvine_exp",
  "files": [
    "build/v30/src/rtl/alvine_exp.sv",
    "build/v30/src/rtl/burst_ram.sv",
    "build/v30/src/rtl/clock_gate.sv",
    "build/v30/src/rtl/clock_gate_keep.sv",
    "build/v30/src/rtl/exp_axi_write.sv",
    "build/v30/src/rtl/exp_coalesce.sv",
    "build/v30/src/rtl/exp_color.sv",
    "build/v30/src/rtl/exp_compact.sv",
    "build/v30/src/rtl/exp_convert.sv",
    "build/v30/src/rtl/exp_input.sv",
    "build/v30/src/rtl/exp_packer.sv",
    "build/v30/src/rtl/exp_regs.sv",
    "build/v30/src/rtl/exp_reset_sync.sv",
    "build/v30/src/rtl/exp_ring.sv",
    "build/v30/src/rtl/exp_sequencer.sv",
    "build/v30/src/rtl/exp_swizzle.sv",
    "build/v30/src/rtl/exp_sync.sv",
    "build/v30/src/rtl/ring_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.2725,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alvine_exp_tb",
    "files": [
      "build/v30/src/tb/alvine_exp_tb_pkg.sv",
      "build/v30/src/tb/alvine_exp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=formats +seed=1",
      "+test=latency +seed=1",
      "+test=latency_full +seed=1",
      "+test=backpressure +seed=1",
      "+test=ring_wrap +seed=1",
      "+test=done_order +seed=1",
      "+test=illegal,err_first +seed=1",
      "+test=ahb +seed=1",
      "+test=resets_alone +seed=1",
      "+test=resets_min +seed=1",
      "+test=axi_drain +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alvine_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/alvine_exp_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "param_export_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
