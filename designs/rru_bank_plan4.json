{
  "top": "rru_bank",
  "files": [
    "build/eco4/plan-tree/rtl/common/rru_clock_gate.sv",
    "build/eco4/plan-tree/rtl/common/rru_ram_bucket.sv",
    "build/eco4/plan-tree/rtl/common/rru_reset_sync.sv",
    "build/eco4/plan-tree/rtl/common/rru_rf_count.sv",
    "build/eco4/plan-tree/rtl/common/rru_rf_desc.sv",
    "build/eco4/plan-tree/rtl/common/rru_ring_node.sv",
    "build/eco4/plan-tree/rtl/common/rru_sync_bit.sv",
    "build/eco4/plan-tree/rtl/common/rru_sync_bus.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_apply.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_count.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_desc.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_match.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_queue.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_release.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_slots.sv",
    "build/eco4/plan-tree/rtl/bank/rru_bank_stash.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rru_tb",
    "files": [
      "build/eco4/plan-tree/rtl/top/rru_credit_counter.sv",
      "build/eco4/plan-tree/rtl/top/rru_hash.sv",
      "build/eco4/plan-tree/rtl/top/rru_top.sv",
      "build/eco4/plan-tree/rtl/top/rru_top_column.sv",
      "build/eco4/plan-tree/tb/rru_ref_model.sv",
      "build/eco4/plan-tree/tb/rru_bench_if.sv",
      "build/eco4/plan-tree/tb/rru_bench.sv",
      "build/eco4/plan-tree/tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=allones+delete_after_drop",
      "+test=stash",
      "+test=counts",
      "+test=release+release_fence+retain_rule",
      "+test=hotbank+slots",
      "+test=credits",
      "+test=core_reset",
      "+test=ring",
      "+test=descriptor",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco4/plan-tree/tb/rru_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rru_bank/plan4.mk",
    "sdc": [
      "constraints/rru_bank_compact.sdc",
      "constraints/rru_bank_compact.budgets.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
