{
  "top": "bharal_tlb",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ctl_clk", "period_ns": 1.886, "target_ns": 1.886},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bharal_tlb_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/interface.rst",
  "model": "model/tlb_ref_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "tlb_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/bharal_tlb/config.mk", "sdc": ["constraints/bharal_tlb.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
