{
  "top": "mle_slice",
  "files": [
    "build/grade/src/rtl/field_pkg.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/sram_256x32.sv",
    "build/grade/src/rtl/mont_mul.sv",
    "build/grade/src/rtl/slice_addr.sv",
    "build/grade/src/rtl/slice_lane.sv",
    "build/grade/src/rtl/slice_acc.sv",
    "build/grade/src/rtl/slice_ctl.sv",
    "build/grade/src/rtl/mle_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chiffonier_mle_tb",
    "files": [
      "build/grade/src/rtl/sync_bit.sv",
      "build/grade/src/rtl/reset_sync.sv",
      "build/grade/src/rtl/regfile_64x64.sv",
      "build/grade/src/rtl/core_regs.sv",
      "build/grade/src/rtl/ring_node.sv",
      "build/grade/src/rtl/wit_port.sv",
      "build/grade/src/rtl/wit_dist.sv",
      "build/grade/src/rtl/sequencer.sv",
      "build/grade/src/rtl/high_table.sv",
      "build/grade/src/rtl/reduce_tree.sv",
      "build/grade/src/rtl/eval_acc.sv",
      "build/grade/src/rtl/result_port.sv",
      "build/grade/src/rtl/chiffonier_mle.sv",
      "build/grade/src/tb/mle_model_pkg.sv",
      "build/grade/src/tb/chiffonier_mle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "model": "build/grade/src/model/mle_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1200/mle_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
