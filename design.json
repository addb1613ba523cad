{
  "top": "harq_top",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x64.v",
    "rtl/slice/slice_interlock.v",
    "rtl/slice/slice_process_table.v",
    "rtl/slice/slice_banks.v",
    "rtl/slice/slice_allocator.v",
    "rtl/slice/slice_rebuild.v",
    "rtl/slice/slice_release.v",
    "rtl/slice/slice_append.v",
    "rtl/slice/slice_output.v",
    "rtl/slice/slice_registers.v",
    "rtl/slice/harq_slice.v",
    "rtl/top/event_dispatch.v",
    "rtl/top/ingress_distribution.v",
    "rtl/top/egress_arbiter.v",
    "rtl/top/free_arbiter.v",
    "rtl/top/axi_registers.v",
    "rtl/top/clock_reset.v",
    "rtl/top/harq_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "harq_top_tb",
    "files": ["tb/harq_model_pkg.sv", "tb/harq_top_tb.sv"],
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
      "+test=full_order",
      "+test=split_gap",
      "+test=split_single",
      "+test=free_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/harq_model_pkg.sv",
  "macros": ["harq_slice", "fakeram_256x128", "fakeram_256x64", "core_pll"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/harq_top.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
