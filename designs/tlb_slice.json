{
  "top": "tlb_slice",
  "files": [
    "rtl/common/tlb_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_bank.sv",
    "rtl/common/sram_desc.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slice/slice_axis.sv",
    "rtl/slice/slice_bist.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/slice_fill.sv",
    "rtl/slice/slice_front.sv",
    "rtl/slice/slice_lookup.sv",
    "rtl/slice/slice_replay.sv",
    "rtl/slice/slice_result.sv",
    "rtl/slice/slice_tile.sv",
    "rtl/slice/slice_tracker.sv",
    "rtl/slice/tlb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlb_slice_tb",
    "files": [
      "tb/tlb_fault_pkg.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_256x64.sv",
      "model/tlb_ref_pkg.sv",
      "tb/tlb_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hits",
      "+test=misses",
      "+test=request_order",
      "+test=latency_after_miss",
      "+test=control",
      "+test=reset",
      "+test=bist",
      "+test=reset +stride=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tlb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlb_slice/config.mk",
    "sdc": [
      "constraints/tlb_slice.sdc"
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
