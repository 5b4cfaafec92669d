{
  "top": "bharal_tlb",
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
    "rtl/slice/tlb_slice.sv",
    "rtl/top/bharal_tlb.sv",
    "rtl/top/bist_control.sv",
    "rtl/top/broadcast_bus.sv",
    "rtl/top/bus_stage.sv",
    "rtl/top/control_port.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/miss_arbiter.sv",
    "rtl/top/op_sequencer.sv",
    "rtl/top/request_buffer.sv",
    "rtl/top/return_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bharal_tlb_tb",
    "files": [
      "tb/tlb_fault_pkg.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_256x64.sv",
      "model/tlb_ref_pkg.sv",
      "tb/bharal_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=control",
      "+test=resets",
      "+test=reset_ops",
      "+test=bist",
      "+test=bist_fault",
      "+test=bist_trst",
      "+test=latency_after_miss",
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=control_under_load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tlb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "tlb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bharal_tlb/config.mk",
    "sdc": [
      "constraints/bharal_tlb.sdc"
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
