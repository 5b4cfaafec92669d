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

# Supply bumps at 50 um pitch (x = 32.5 um and every 50 um on), VDD and VSS alternating. Each
# bump feeds its own net's M9 strap under its 16 um pad, at three points 6 um apart. The top's
# grid puts the VDD strap 3.2 um east of each bump column (x = 35.7 um) and the VSS strap 4.8 um
# west (x = 27.7 um), as read from the routed top of top-route-4.
[power]
sources.VDD = [
  ["M9", 35.7, 31.5], ["M9", 35.7, 37.5], ["M9", 35.7, 43.5],
  ["M9", 35.7, 131.5], ["M9", 35.7, 137.5], ["M9", 35.7, 143.5],
  ["M9", 35.7, 231.5], ["M9", 35.7, 237.5], ["M9", 35.7, 243.5],
  ["M9", 35.7, 331.5], ["M9", 35.7, 337.5], ["M9", 35.7, 343.5],
  ["M9", 35.7, 431.5], ["M9", 35.7, 437.5], ["M9", 35.7, 443.5],
  ["M9", 35.7, 531.5], ["M9", 35.7, 537.5], ["M9", 35.7, 543.5],
  ["M9", 35.7, 631.5], ["M9", 35.7, 637.5], ["M9", 35.7, 643.5],
  ["M9", 35.7, 731.5], ["M9", 35.7, 737.5], ["M9", 35.7, 743.5],
  ["M9", 85.7, 81.5], ["M9", 85.7, 87.5], ["M9", 85.7, 93.5],
  ["M9", 85.7, 181.5], ["M9", 85.7, 187.5], ["M9", 85.7, 193.5],
  ["M9", 85.7, 281.5], ["M9", 85.7, 287.5], ["M9", 85.7, 293.5],
  ["M9", 85.7, 381.5], ["M9", 85.7, 387.5], ["M9", 85.7, 393.5],
  ["M9", 85.7, 481.5], ["M9", 85.7, 487.5], ["M9", 85.7, 493.5],
  ["M9", 85.7, 581.5], ["M9", 85.7, 587.5], ["M9", 85.7, 593.5],
  ["M9", 85.7, 681.5], ["M9", 85.7, 687.5], ["M9", 85.7, 693.5],
  ["M9", 135.7, 31.5], ["M9", 135.7, 37.5], ["M9", 135.7, 43.5],
  ["M9", 135.7, 131.5], ["M9", 135.7, 137.5], ["M9", 135.7, 143.5],
  ["M9", 135.7, 231.5], ["M9", 135.7, 237.5], ["M9", 135.7, 243.5],
  ["M9", 135.7, 331.5], ["M9", 135.7, 337.5], ["M9", 135.7, 343.5],
  ["M9", 135.7, 431.5], ["M9", 135.7, 437.5], ["M9", 135.7, 443.5],
  ["M9", 135.7, 531.5], ["M9", 135.7, 537.5], ["M9", 135.7, 543.5],
  ["M9", 135.7, 631.5], ["M9", 135.7, 637.5], ["M9", 135.7, 643.5],
  ["M9", 135.7, 731.5], ["M9", 135.7, 737.5], ["M9", 135.7, 743.5],
  ["M9", 185.7, 81.5], ["M9", 185.7, 87.5], ["M9", 185.7, 93.5],
  ["M9", 185.7, 181.5], ["M9", 185.7, 187.5], ["M9", 185.7, 193.5],
  ["M9", 185.7, 281.5], ["M9", 185.7, 287.5], ["M9", 185.7, 293.5],
  ["M9", 185.7, 381.5], ["M9", 185.7, 387.5], ["M9", 185.7, 393.5],
  ["M9", 185.7, 481.5], ["M9", 185.7, 487.5], ["M9", 185.7, 493.5],
  ["M9", 185.7, 581.5], ["M9", 185.7, 587.5], ["M9", 185.7, 593.5],
  ["M9", 185.7, 681.5], ["M9", 185.7, 687.5], ["M9", 185.7, 693.5],
  ["M9", 235.7, 31.5], ["M9", 235.7, 37.5], ["M9", 235.7, 43.5],
  ["M9", 235.7, 131.5], ["M9", 235.7, 137.5], ["M9", 235.7, 143.5],
  ["M9", 235.7, 231.5], ["M9", 235.7, 237.5], ["M9", 235.7, 243.5],
  ["M9", 235.7, 331.5], ["M9", 235.7, 337.5], ["M9", 235.7, 343.5],
  ["M9", 235.7, 431.5], ["M9", 235.7, 437.5], ["M9", 235.7, 443.5],
  ["M9", 235.7, 531.5], ["M9", 235.7, 537.5], ["M9", 235.7, 543.5],
  ["M9", 235.7, 631.5], ["M9", 235.7, 637.5], ["M9", 235.7, 643.5],
  ["M9", 235.7, 731.5], ["M9", 235.7, 737.5], ["M9", 235.7, 743.5]
]
sources.VSS = [
  ["M9", 27.7, 81.5], ["M9", 27.7, 87.5], ["M9", 27.7, 93.5],
  ["M9", 27.7, 181.5], ["M9", 27.7, 187.5], ["M9", 27.7, 193.5],
  ["M9", 27.7, 281.5], ["M9", 27.7, 287.5], ["M9", 27.7, 293.5],
  ["M9", 27.7, 381.5], ["M9", 27.7, 387.5], ["M9", 27.7, 393.5],
  ["M9", 27.7, 481.5], ["M9", 27.7, 487.5], ["M9", 27.7, 493.5],
  ["M9", 27.7, 581.5], ["M9", 27.7, 587.5], ["M9", 27.7, 593.5],
  ["M9", 27.7, 681.5], ["M9", 27.7, 687.5], ["M9", 27.7, 693.5],
  ["M9", 77.7, 31.5], ["M9", 77.7, 37.5], ["M9", 77.7, 43.5],
  ["M9", 77.7, 131.5], ["M9", 77.7, 137.5], ["M9", 77.7, 143.5],
  ["M9", 77.7, 231.5], ["M9", 77.7, 237.5], ["M9", 77.7, 243.5],
  ["M9", 77.7, 331.5], ["M9", 77.7, 337.5], ["M9", 77.7, 343.5],
  ["M9", 77.7, 431.5], ["M9", 77.7, 437.5], ["M9", 77.7, 443.5],
  ["M9", 77.7, 531.5], ["M9", 77.7, 537.5], ["M9", 77.7, 543.5],
  ["M9", 77.7, 631.5], ["M9", 77.7, 637.5], ["M9", 77.7, 643.5],
  ["M9", 77.7, 731.5], ["M9", 77.7, 737.5], ["M9", 77.7, 743.5],
  ["M9", 127.7, 81.5], ["M9", 127.7, 87.5], ["M9", 127.7, 93.5],
  ["M9", 127.7, 181.5], ["M9", 127.7, 187.5], ["M9", 127.7, 193.5],
  ["M9", 127.7, 281.5], ["M9", 127.7, 287.5], ["M9", 127.7, 293.5],
  ["M9", 127.7, 381.5], ["M9", 127.7, 387.5], ["M9", 127.7, 393.5],
  ["M9", 127.7, 481.5], ["M9", 127.7, 487.5], ["M9", 127.7, 493.5],
  ["M9", 127.7, 581.5], ["M9", 127.7, 587.5], ["M9", 127.7, 593.5],
  ["M9", 127.7, 681.5], ["M9", 127.7, 687.5], ["M9", 127.7, 693.5],
  ["M9", 177.7, 31.5], ["M9", 177.7, 37.5], ["M9", 177.7, 43.5],
  ["M9", 177.7, 131.5], ["M9", 177.7, 137.5], ["M9", 177.7, 143.5],
  ["M9", 177.7, 231.5], ["M9", 177.7, 237.5], ["M9", 177.7, 243.5],
  ["M9", 177.7, 331.5], ["M9", 177.7, 337.5], ["M9", 177.7, 343.5],
  ["M9", 177.7, 431.5], ["M9", 177.7, 437.5], ["M9", 177.7, 443.5],
  ["M9", 177.7, 531.5], ["M9", 177.7, 537.5], ["M9", 177.7, 543.5],
  ["M9", 177.7, 631.5], ["M9", 177.7, 637.5], ["M9", 177.7, 643.5],
  ["M9", 177.7, 731.5], ["M9", 177.7, 737.5], ["M9", 177.7, 743.5],
  ["M9", 227.7, 81.5], ["M9", 227.7, 87.5], ["M9", 227.7, 93.5],
  ["M9", 227.7, 181.5], ["M9", 227.7, 187.5], ["M9", 227.7, 193.5],
  ["M9", 227.7, 281.5], ["M9", 227.7, 287.5], ["M9", 227.7, 293.5],
  ["M9", 227.7, 381.5], ["M9", 227.7, 387.5], ["M9", 227.7, 393.5],
  ["M9", 227.7, 481.5], ["M9", 227.7, 487.5], ["M9", 227.7, 493.5],
  ["M9", 227.7, 581.5], ["M9", 227.7, 587.5], ["M9", 227.7, 593.5],
  ["M9", 227.7, 681.5], ["M9", 227.7, 687.5], ["M9", 227.7, 693.5]
]
