# Unit top sign-off
include = "signoff/bharal_tlb.limits.toml"
design = "design.json"

[vars]
slice_views = "build/tlb_slice/abstract"

[files]
synth = "build/bharal_tlb/synth.v"
odb = "build/bharal_tlb/final.odb"
gds = "build/bharal_tlb/final.gds"

# Modes, all from one constraints file
[[mode]]
name = "func"
sdc = ["constraints/bharal_tlb.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bharal_tlb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bharal_tlb.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bharal_tlb.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/bharal_tlb.sdc"]

# Macros inside the slices, with our own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The hardened slice, with the views its own flow writes. An early run can point
# slice_views at views of a placed slice with -D.
[[macro]]
name = "tlb_slice"
lef = "$slice_views/tlb_slice.lef"
gds = "build/tlb_slice/final.gds"
lib = { slow = "$slice_views/tlb_slice_slow.lib", typical = "$slice_views/tlb_slice_typical.lib", fast = "$slice_views/tlb_slice_fast.lib" }

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "axil_aresetn"]
modes = ["shift", "capture"]
reason = "In scan modes the tester holds both resets steady while it pulses the clocks, and the synchronizer flops are part of the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "Core reset from outside, asynchronous to clk, passes a two-stage synchronizer before the reset pipeline"

[[crossing]]
scheme = "reset"
from = ["axil_aresetn"]
reason = "Control port reset from outside, asynchronous to ctl_clk, passes a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset. It clears the TAP registers directly and is released with TMS high, so the controller stays in Test-Logic-Reset whatever the phase of tck"

# TAP to core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST mode has its own flop beside the test control register and is synchronized into clk, because BIST starts and ends with clk running"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle"]
reason = "BIST start is a toggle in tck, synchronized into clk and turned into a pulse there"

# Core to TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.bist_done"]
reason = "BIST done is synchronized into tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.bist_fail"]
reason = "The fail flags are sticky and settle before done rises, and the TAP captures them only through the synchronized done"

[[crossing]]
scheme = "static"
from = ["u_tap*test_ctrl_q*"]
reason = "test_mode and scan_en come from the test control register, which the test program changes only while clk and ctl_clk are stopped"

# Response codes
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "The control port answers OKAY or SLVERR only, so bit 0 of both response codes is always 0"

# Lockup latches where a chain changes clock
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "A top chain that passes from clk to ctl_clk registers goes through a lockup latch that opens on the launching clock's low phase, so that the skew between the trees cannot break hold in shift"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { "SDF*/SE" = 0 }
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched after placement, so functional comparison holds every scan enable low"

# Supply bumps at 50 um pitch, VDD and VSS alternating. Each bump feeds its own net's
# M9 strap under the pad, 4 um off the bump's centre, at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 28.5, 31.5], ["M9", 28.5, 37.5], ["M9", 28.5, 43.5],
  ["M9", 28.5, 131.5], ["M9", 28.5, 137.5], ["M9", 28.5, 143.5],
  ["M9", 28.5, 231.5], ["M9", 28.5, 237.5], ["M9", 28.5, 243.5],
  ["M9", 28.5, 331.5], ["M9", 28.5, 337.5], ["M9", 28.5, 343.5],
  ["M9", 28.5, 431.5], ["M9", 28.5, 437.5], ["M9", 28.5, 443.5],
  ["M9", 28.5, 531.5], ["M9", 28.5, 537.5], ["M9", 28.5, 543.5],
  ["M9", 28.5, 631.5], ["M9", 28.5, 637.5], ["M9", 28.5, 643.5],
  ["M9", 28.5, 731.5], ["M9", 28.5, 737.5], ["M9", 28.5, 743.5],
  ["M9", 78.5, 81.5], ["M9", 78.5, 87.5], ["M9", 78.5, 93.5],
  ["M9", 78.5, 181.5], ["M9", 78.5, 187.5], ["M9", 78.5, 193.5],
  ["M9", 78.5, 281.5], ["M9", 78.5, 287.5], ["M9", 78.5, 293.5],
  ["M9", 78.5, 381.5], ["M9", 78.5, 387.5], ["M9", 78.5, 393.5],
  ["M9", 78.5, 481.5], ["M9", 78.5, 487.5], ["M9", 78.5, 493.5],
  ["M9", 78.5, 581.5], ["M9", 78.5, 587.5], ["M9", 78.5, 593.5],
  ["M9", 78.5, 681.5], ["M9", 78.5, 687.5], ["M9", 78.5, 693.5],
  ["M9", 128.5, 31.5], ["M9", 128.5, 37.5], ["M9", 128.5, 43.5],
  ["M9", 128.5, 131.5], ["M9", 128.5, 137.5], ["M9", 128.5, 143.5],
  ["M9", 128.5, 231.5], ["M9", 128.5, 237.5], ["M9", 128.5, 243.5],
  ["M9", 128.5, 331.5], ["M9", 128.5, 337.5], ["M9", 128.5, 343.5],
  ["M9", 128.5, 431.5], ["M9", 128.5, 437.5], ["M9", 128.5, 443.5],
  ["M9", 128.5, 531.5], ["M9", 128.5, 537.5], ["M9", 128.5, 543.5],
  ["M9", 128.5, 631.5], ["M9", 128.5, 637.5], ["M9", 128.5, 643.5],
  ["M9", 128.5, 731.5], ["M9", 128.5, 737.5], ["M9", 128.5, 743.5],
  ["M9", 178.5, 81.5], ["M9", 178.5, 87.5], ["M9", 178.5, 93.5],
  ["M9", 178.5, 181.5], ["M9", 178.5, 187.5], ["M9", 178.5, 193.5],
  ["M9", 178.5, 281.5], ["M9", 178.5, 287.5], ["M9", 178.5, 293.5],
  ["M9", 178.5, 381.5], ["M9", 178.5, 387.5], ["M9", 178.5, 393.5],
  ["M9", 178.5, 481.5], ["M9", 178.5, 487.5], ["M9", 178.5, 493.5],
  ["M9", 178.5, 581.5], ["M9", 178.5, 587.5], ["M9", 178.5, 593.5],
  ["M9", 178.5, 681.5], ["M9", 178.5, 687.5], ["M9", 178.5, 693.5],
  ["M9", 228.5, 31.5], ["M9", 228.5, 37.5], ["M9", 228.5, 43.5],
  ["M9", 228.5, 131.5], ["M9", 228.5, 137.5], ["M9", 228.5, 143.5],
  ["M9", 228.5, 231.5], ["M9", 228.5, 237.5], ["M9", 228.5, 243.5],
  ["M9", 228.5, 331.5], ["M9", 228.5, 337.5], ["M9", 228.5, 343.5],
  ["M9", 228.5, 431.5], ["M9", 228.5, 437.5], ["M9", 228.5, 443.5],
  ["M9", 228.5, 531.5], ["M9", 228.5, 537.5], ["M9", 228.5, 543.5],
  ["M9", 228.5, 631.5], ["M9", 228.5, 637.5], ["M9", 228.5, 643.5],
  ["M9", 228.5, 731.5], ["M9", 228.5, 737.5], ["M9", 228.5, 743.5]
]
sources.VSS = [
  ["M9", 36.5, 81.5], ["M9", 36.5, 87.5], ["M9", 36.5, 93.5],
  ["M9", 36.5, 181.5], ["M9", 36.5, 187.5], ["M9", 36.5, 193.5],
  ["M9", 36.5, 281.5], ["M9", 36.5, 287.5], ["M9", 36.5, 293.5],
  ["M9", 36.5, 381.5], ["M9", 36.5, 387.5], ["M9", 36.5, 393.5],
  ["M9", 36.5, 481.5], ["M9", 36.5, 487.5], ["M9", 36.5, 493.5],
  ["M9", 36.5, 581.5], ["M9", 36.5, 587.5], ["M9", 36.5, 593.5],
  ["M9", 36.5, 681.5], ["M9", 36.5, 687.5], ["M9", 36.5, 693.5],
  ["M9", 86.5, 31.5], ["M9", 86.5, 37.5], ["M9", 86.5, 43.5],
  ["M9", 86.5, 131.5], ["M9", 86.5, 137.5], ["M9", 86.5, 143.5],
  ["M9", 86.5, 231.5], ["M9", 86.5, 237.5], ["M9", 86.5, 243.5],
  ["M9", 86.5, 331.5], ["M9", 86.5, 337.5], ["M9", 86.5, 343.5],
  ["M9", 86.5, 431.5], ["M9", 86.5, 437.5], ["M9", 86.5, 443.5],
  ["M9", 86.5, 531.5], ["M9", 86.5, 537.5], ["M9", 86.5, 543.5],
  ["M9", 86.5, 631.5], ["M9", 86.5, 637.5], ["M9", 86.5, 643.5],
  ["M9", 86.5, 731.5], ["M9", 86.5, 737.5], ["M9", 86.5, 743.5],
  ["M9", 136.5, 81.5], ["M9", 136.5, 87.5], ["M9", 136.5, 93.5],
  ["M9", 136.5, 181.5], ["M9", 136.5, 187.5], ["M9", 136.5, 193.5],
  ["M9", 136.5, 281.5], ["M9", 136.5, 287.5], ["M9", 136.5, 293.5],
  ["M9", 136.5, 381.5], ["M9", 136.5, 387.5], ["M9", 136.5, 393.5],
  ["M9", 136.5, 481.5], ["M9", 136.5, 487.5], ["M9", 136.5, 493.5],
  ["M9", 136.5, 581.5], ["M9", 136.5, 587.5], ["M9", 136.5, 593.5],
  ["M9", 136.5, 681.5], ["M9", 136.5, 687.5], ["M9", 136.5, 693.5],
  ["M9", 186.5, 31.5], ["M9", 186.5, 37.5], ["M9", 186.5, 43.5],
  ["M9", 186.5, 131.5], ["M9", 186.5, 137.5], ["M9", 186.5, 143.5],
  ["M9", 186.5, 231.5], ["M9", 186.5, 237.5], ["M9", 186.5, 243.5],
  ["M9", 186.5, 331.5], ["M9", 186.5, 337.5], ["M9", 186.5, 343.5],
  ["M9", 186.5, 431.5], ["M9", 186.5, 437.5], ["M9", 186.5, 443.5],
  ["M9", 186.5, 531.5], ["M9", 186.5, 537.5], ["M9", 186.5, 543.5],
  ["M9", 186.5, 631.5], ["M9", 186.5, 637.5], ["M9", 186.5, 643.5],
  ["M9", 186.5, 731.5], ["M9", 186.5, 737.5], ["M9", 186.5, 743.5],
  ["M9", 236.5, 81.5], ["M9", 236.5, 87.5], ["M9", 236.5, 93.5],
  ["M9", 236.5, 181.5], ["M9", 236.5, 187.5], ["M9", 236.5, 193.5],
  ["M9", 236.5, 281.5], ["M9", 236.5, 287.5], ["M9", 236.5, 293.5],
  ["M9", 236.5, 381.5], ["M9", 236.5, 387.5], ["M9", 236.5, 393.5],
  ["M9", 236.5, 481.5], ["M9", 236.5, 487.5], ["M9", 236.5, 493.5],
  ["M9", 236.5, 581.5], ["M9", 236.5, 587.5], ["M9", 236.5, 593.5],
  ["M9", 236.5, 681.5], ["M9", 236.5, 687.5], ["M9", 236.5, 693.5]
]
