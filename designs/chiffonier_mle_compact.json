{
  "top": "chiffonier_mle",
  "files": [
    "build/eco/src/rtl/field_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/mont_mul.sv",
    "build/eco/src/rtl/slice_addr.sv",
    "lp/rtl/slice_lane.sv",
    "lp/rtl/slice_acc.sv",
    "lp/rtl/slice_ctl.sv",
    "lp/rtl/mle_slice.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/regfile_64x64.sv",
    "lp/rtl/core_regs.sv",
    "build/eco/src/rtl/ring_node.sv",
    "lp/rtl/wit_port.sv",
    "build/eco/src/rtl/wit_dist.sv",
    "lp/rtl/sequencer.sv",
    "lp/rtl/high_table.sv",
    "lp/rtl/reduce_tree.sv",
    "lp/rtl/eval_acc.sv",
    "lp/rtl/result_port.sv",
    "lp/rtl/chiffonier_mle.sv"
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
      "build/eco/src/tb/mle_model_pkg.sv",
      "build/eco/src/tb/chiffonier_mle_tb.sv"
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
  "model": "build/eco/src/model/mle_model.py",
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
