{
  "top": "rru_top",
  "files": [
    "build/eco4/tree/rtl/common/rru_clock_gate.sv",
    "build/eco4/tree/rtl/common/rru_ram_bucket.sv",
    "build/eco4/tree/rtl/common/rru_reset_sync.sv",
    "build/eco4/tree/rtl/common/rru_rf_count.sv",
    "build/eco4/tree/rtl/common/rru_rf_desc.sv",
    "build/eco4/tree/rtl/common/rru_ring_node.sv",
    "build/eco4/tree/rtl/common/rru_sync_bit.sv",
    "build/eco4/tree/rtl/common/rru_sync_bus.sv",
    "build/eco4/tree/rtl/bank/rru_bank.sv",
    "build/eco4/tree/rtl/bank/rru_bank_apply.sv",
    "build/eco4/tree/rtl/bank/rru_bank_count.sv",
    "build/eco4/tree/rtl/bank/rru_bank_desc.sv",
    "build/eco4/tree/rtl/bank/rru_bank_match.sv",
    "build/eco4/tree/rtl/bank/rru_bank_queue.sv",
    "build/eco4/tree/rtl/bank/rru_bank_release.sv",
    "build/eco4/tree/rtl/bank/rru_bank_slots.sv",
    "build/eco4/tree/rtl/bank/rru_bank_stash.sv",
    "build/eco4/tree/rtl/top/rru_credit_counter.sv",
    "build/eco4/tree/rtl/top/rru_hash.sv",
    "build/eco4/tree/rtl/top/rru_top.sv",
    "build/eco4/tree/rtl/top/rru_top_column.sv"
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
    "port": "rst_n",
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
    "top": "rru_tb",
    "files": [
      "build/eco4/tree/tb/rru_ref_model.sv",
      "build/eco4/tree/tb/rru_bench_if.sv",
      "build/eco4/tree/tb/rru_bench.sv",
      "build/eco4/tree/tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "model": "build/eco4/tree/tb/rru_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rru_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rru_top/eco4.mk",
    "sdc": [
      "constraints/rru_top.func.sdc",
      "constraints/rru_top.shift.sdc"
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
