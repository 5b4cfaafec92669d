# Translation slice sign-off
include = "signoff/tlb_slice.limits.toml"
design = "designs/tlb_slice.json"

# Power workload: the whole functional run, unless -D names another run and two of its FIGURE lines.
# A variable can't give a time in ns, so the bench marks the whole run with run_start_ns and run_end_ns.
[vars]
workload = "test=hits"
workload_from = "run_start_ns"
workload_to = "run_end_ns"

[files]
synth = "build/tlb_slice/synth.v"
odb = "build/tlb_slice/final.odb"
gds = "build/tlb_slice/final.gds"

# Modes, all from one constraints file
[[mode]]
name = "func"
sdc = ["constraints/tlb_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tlb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tlb_slice.sdc"]

# Macros, with our own models in place of the kit's empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Port budgets, derived from the top's in the constraints guide
[[timing.port]]
name = ["fp_*", "res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["mreq_*", "bc_*", "bist_*", "scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Data ports in scan modes, half the tester period each way
[[timing.port]]
name = ["fp_*", "res_*", "rst_n", "mreq_*", "bc_*", "bist_*", "scan_in", "scan_out"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port sits on a top buffer
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched after placement, so functional comparison holds scan_en low"

# Each macro at 2.5 mW while it reads every cycle
[power]
workload = "$workload"
from_ns = "$workload_from"
to_ns = "$workload_to"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x64 = 2.5
