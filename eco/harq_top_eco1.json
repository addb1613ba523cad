{
  "top": "harq_top",
  "files": [
    "build/eco1/src/rtl/common/clock_gate.v",
    "build/eco1/src/rtl/common/clock_mux.v",
    "build/eco1/src/rtl/common/sync_2ff.v",
    "build/eco1/src/rtl/common/reset_sync.v",
    "build/eco1/src/rtl/common/sram_256x128.v",
    "build/eco1/src/rtl/common/sram_256x64.v",
    "build/eco1/src/rtl/slice/slice_interlock.v",
    "build/eco1/src/rtl/slice/slice_process_table.v",
    "build/eco1/src/rtl/slice/slice_banks.v",
    "build/eco1/src/rtl/slice/slice_allocator.v",
    "build/eco1/src/rtl/slice/slice_rebuild.v",
    "build/eco1/src/rtl/slice/slice_release.v",
    "build/eco1/src/rtl/slice/slice_append.v",
    "build/eco1/src/rtl/slice/slice_output.v",
    "build/eco1/src/rtl/slice/slice_registers.v",
    "build/eco1/src/rtl/slice/harq_slice.v",
    "build/eco1/src/rtl/top/event_dispatch.v",
    "build/eco1/src/rtl/top/ingress_distribution.v",
    "build/eco1/src/rtl/top/egress_arbiter.v",
    "build/eco1/src/rtl/top/free_arbiter.v",
    "build/eco1/src/rtl/top/axi_registers.v",
    "build/eco1/src/rtl/top/clock_reset.v",
    "build/eco1/src/rtl/top/harq_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_top_tb",
    "files": [
      "build/eco1/src/tb/harq_model_pkg.sv",
      "build/eco1/src/tb/harq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=order",
      "+test=resets",
      "+test=relock",
      "+test=registers",
      "+test=full",
      "+test=forward",
      "+test=full_order",
      "+test=split_lists",
      "+test=free_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/harq_model_pkg.sv",
  "macros": [
    "harq_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "core_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco1.mk",
    "sdc": [
      "constraints/harq_top_eco1.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
