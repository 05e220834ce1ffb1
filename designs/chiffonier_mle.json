{
  "top": "chiffonier_mle",
  "files": [
    "rtl/field_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/mont_mul.sv",
    "rtl/slice_addr.sv",
    "rtl/slice_lane.sv",
    "rtl/slice_acc.sv",
    "rtl/slice_ctl.sv",
    "rtl/mle_slice.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/regfile_64x64.sv",
    "rtl/core_regs.sv",
    "rtl/ring_node.sv",
    "rtl/wit_port.sv",
    "rtl/wit_dist.sv",
    "rtl/sequencer.sv",
    "rtl/high_table.sv",
    "rtl/reduce_tree.sv",
    "rtl/eval_acc.sv",
    "rtl/result_port.sv",
    "rtl/chiffonier_mle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chiffonier_mle_tb",
    "files": [
      "tb/mle_model_pkg.sv",
      "tb/chiffonier_mle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=heights",
      "+test=commands",
      "+test=backpressure",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=ring +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=reset_min +seed=6 +verilator+rand+reset+2",
      "+test=reset_min +seed=7 +verilator+rand+reset+2",
      "+test=ring +seed=8 +core_period_ns=10 +scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mle_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "mle_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chiffonier_mle_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
