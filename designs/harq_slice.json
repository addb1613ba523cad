{
  "top": "harq_slice",
  "files": [
    "rtl/common/clock_gate.v",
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
    "rtl/slice/harq_slice.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.17647, "target_ns": 1.17647}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "harq_slice_tb",
    "files": ["tb/harq_model_pkg.sv", "tb/harq_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=append_burst",
      "+test=split",
      "+test=split_gap",
      "+test=split_single",
      "+test=full",
      "+test=collide",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/harq_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/harq_slice.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
