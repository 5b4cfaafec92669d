# Bharal-TLB

Bharal-TLB is the sparse volume texture translation unit of one shader engine
of a console GPU. It takes trilinear footprints from eight texture addressers
and returns, for each, the physical pages of the up to eight 64 KB tiles that
the footprint touches. The unit is eight identical translation slices
(`tlb_slice`, each hardened with one 64x256 descriptor macro and eight 256x64
bank macros) in one column around a top level (`bharal_tlb`) that holds the
AXI4-Lite control port, the miss arbiter with its L2 read port, and a JTAG TAP
with memory BIST. It is built in ASAP7 for 943 ps (1.06 GHz) at SS.

![Placed slice](runs/slice-placed.png)

The design is **not signed off**. The RTL, testbenches, models, constraints and
the flow through detailed placement exist at both levels; clock trees, scan
chain stitching, routing, GDS and the sign-off runs of the layout have not
been done yet.

## Targets and results

FIGURE_TABLE

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Design specification: structure, pipeline, clocks, floorplan, power and budgets |
| `doc/interface.rst` | Every port, register and result, precise enough to verify from |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `doc/models.rst` | The Murphi models of the miss and control protocol and of the slice pipeline |
| `doc/constraints.rst` | Clocks, modes, port budgets and timing exceptions |
| `doc/flow.rst` | The physical flow, its stages and how to run them |
| `runs/runs.rst` | Table of flow runs, with a record of each run that decided something |

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls
it). It runs, at both levels, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow of the slice through placement, the
sign-off command's early constraint checks on the placed slice and the
synthesized top, the floorplan check with its failing case, and the
four-state reset check with its failing case. It ends with a line
`N passed, M failed`.

| Target | What it does |
|---|---|
| `make sim-slice`, `make sim` | Slice and unit testbenches in Verilator |
| `make sim-depths` | Slice testbench at `REPLAY_DEPTH` 8 and 24 |
| `make xcheck` | Four-state Icarus run: no control output unknown after each reset |
| `make model` | Murphi models (about 5 minutes, outside CI) |
| `make place` | Both levels through detailed placement |
| `make check-floorplan` | The placed slice held to its floorplan targets |

Tools: the machine's `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5,
Icarus Verilog 13, and rumur (Debian package) for `make model`. Build output
goes to `build/`.
