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

The placed top, with the eight slices as blocks: `runs/top-placed.png`.

The design is **not signed off**. The RTL, testbenches, models, constraints and
the flow through detailed placement exist at both levels; clock trees, scan
chain stitching, routing, GDS and the sign-off runs of the layout have not
been done yet.

## Targets and results

Figures are from commit 6ed95db unless a row says otherwise. Placed slack is
at SS with ideal clocks, placement parasitics, 30 ps uncertainty and 5%
derates; it is not a sign-off figure. The macros have a typical view only, so
every slack through them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 943 ps at SS; placed worst slack no worse than about -47 ps | slice +11.0 ps, top +6.9 ps, TNS 0 at both | `runs/runs.rst`, slice-place-depth8-fixed and top-place-depth8 |
| Setup and hold, every mode, SS and FF | no negative slack at sign-off | not run: no clock tree or routing yet | |
| Throughput | 64 tile translations a cycle | 64.00 | unit bench `workload`, sign-off bench check in CI |
| Hit latency | at most 8 cycles | 7 | unit bench `workload` |
| Slice size | about 24,000 cells | 27,163 after synthesis (`REPLAY_DEPTH` 8) | `make synth-slice`, `runs/slice-replay-depth.rst` |
| Top size | about 13,000 cells of its own | 13,943 after synthesis | `make synth-top` |
| Unit size | about 205,000 cells, 72 macros | 231,247 cells, 72 macros | 8 slices plus top |
| Slice utilization | 54% | 53.1% after global placement | `make place-slice` |
| SLVT share | at most 32% of cells at each level | slice 23.6%, top 27.1% after synthesis | `build/*/cells.txt` |
| Hold buffers | under 8% of cell area | not measured: no hold repair yet | |
| Static IR drop | 0.6% in a slice, 1.8% at the top | not run | |
| Scan | 8 chains a slice, 4 at the top, within 5% | every functional flop swapped for a scan flop; chains not stitched | |
| BIST | passes on the final netlist, injected fault reported alone | passes on the RTL (`bist`, `bist_fault`, `bist_trst`); no final netlist yet | unit bench |
| Coverage | 90% of lines and branches | slice 99.5% and 99.4%, top 98.6% and 94.6% | CI run of commit 6ed95db |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 20 of 20; top 25 of 30 (a miss, in `signoff/pending`) and 17 of 20 | CI run of commit 6ed95db |
| Protocol models | ownership, data, order, deadlock | all properties hold | `make model`, `doc/models.rst` |
| DRC, LVS, antennas, power grid | clean | not run | |

The top's global-route estimate reports overflow over the slice column,
because the slice abstract obstructs M6 over the whole slice and the router
then treats M7 above it as blocked. The broadcast bus is planned on M7 over
the column, so this must be settled before the top is routed.

## Open items

- The unit's mutant check catches 25 of 30 general mutants against a bar of
  26 (`signoff/pending`). It runs outside CI (`make mutants-top`), because the
  tool's proof time-outs move the count by one between runs and a pending row
  with nothing under it fails.
- The top's global-route estimate shows overflow over the slice column (see
  the note under the table of targets).
- Scan chains are not stitched, so the floorplan check does not judge chain
  counts yet.
- Model cases 18 to 20 of `doc/models.rst` have no bench replay yet.
- Clock trees, routing, GDS, the sign-off runs of the layout, flat timing,
  IR drop and BIST on the final netlist have not been run.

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
it). It runs the sign-off command's lock, design, bench and coverage checks at
both levels and its mutant check on the slice, the flow of the slice through placement, the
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
| `make mutants-top` | The unit's mutant check (about 15 minutes, outside CI) |
| `make place` | Both levels through detailed placement |
| `make check-floorplan` | The placed slice held to its floorplan targets |

Tools: the machine's `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5,
Icarus Verilog 13, and rumur (Debian package) for `make model`. Build output
goes to `build/`.
