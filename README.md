# Bharal-TLB

Bharal-TLB is the sparse volume texture translation unit of one shader engine
of a console GPU. It takes trilinear footprints from eight texture addressers
and returns, for each, the physical pages of the up to eight 64 KB tiles that
the footprint touches. The unit is eight identical translation slices
(`tlb_slice`, each hardened with one 64x256 descriptor macro and eight 256x64
bank macros) in one column around a top level (`bharal_tlb`) that holds the
AXI4-Lite control port, the miss arbiter with its L2 read port, and a JTAG TAP
with memory BIST. It is built in ASAP7 for 943 ps (1.06 GHz) at SS.

![Routed slice](runs/slice-routed.png)

The routed slice above; the placed top, with the eight slices as blocks, is
`runs/top-placed.png`.

The design is **not signed off**. The slice of f1a2220 is routed to GDS with
scan chains and a clock tree, and its sign-off run in every mode at SS, TT and
FF gives SIGNOFF OPEN: 25 checks pass and three misses stand in
`signoff/pending`. The slice flow of b4167ff, which aims at those three misses,
was in detailed routing when the session ended and is not judged. The top of
a8d7f00's flow was routed to GDS and failed its first sign-off run on timing,
slew, crossings, gate-level simulation and the IR setup. The causes are traced
in `runs/top-channels-and-grid.rst`, and the top flow of 250cef9 carries the
fixes; its layout was in detailed routing when the session ended. Each miss
stands in `signoff/pending` with its figure and what has changed since.

## RTL freeze

The RTL is frozen at commit f1a2220. A later RTL change needs a reason from a
report, a review finding or a failing test.

| Level | Standard cells | Macros | Outline now | Outline at 54% |
|---|---|---|---|---|
| Slice | 4,386 um2 (4,484 um2 with taps), 27,163 cells after synthesis | 7,174 um2 (one 64x256, eight 256x64) | die 255 x 85 um, core 253.92 x 83.70 um | die 255 x 86.13 um, core 253.92 x 85.05 um (315 rows) |
| Top | 3,926 um2 with taps, after repair; 13,943 cells after synthesis | eight slices, 173,400 um2 | die 265 x 807 um (12 um channels) | die 265 x 815 um |

Slice figures are from the sign-off run of f1a2220's layout and the own
checks on the same database (54.9% utilization, cells with taps and macros
over the core). The top's are from its repair stage at the same commit. The
channels between the slices are 12 um since 250cef9 (8 um in the plan), because
at 8 um global routing left 23,031 of wire overflow in them
(`runs/top-channels-and-grid.rst`). The unit outline follows from the slice's:
a 30 um south strip, a 12 um channel below each slice, and the core margin
above the last, so 42 + 7 x 98.13 + 86.13 + 0.46 = 815 um.

## Targets and results

The run of each figure is named in the last column; records are in `runs/`.
Slack through the fakeram macros rests on their typical-only views and is an
estimate, as is the power, which adds 2.5 mW for each macro read every cycle.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 943 ps at SS, every mode, SS and FF | slice: setup +11.4 ps, hold +6.1 ps at sign-off; top of 250cef9: setup -472 ps (into slice 7's bus pins), hold -40 ps in the flow's own report at global route (worst of SS and FF, jtag mode) | slice-signoff-2, top-route-3 |
| Throughput | 64 tile translations a cycle | 64.00 | unit bench `workload`, sign-off bench check |
| Hit latency | at most 8 cycles | 7 | unit bench `workload` |
| Slice size | about 24,000 cells | 27,163 after synthesis (`REPLAY_DEPTH` 8) | `runs/slice-replay-depth.rst` |
| Top size | about 13,000 cells of its own | 13,943 after synthesis | `make synth-top` |
| Slice utilization | 54% | 54.9% routed (with fill left out) | own check, slice-signoff-2 |
| SLVT share | at most 32% of cells at each level | slice 18.4% (14.4% of area), top of 250cef9 14.5% (9.7%) | own check on the final slice and the top's global-route database |
| Hold buffers | under 8% of cell area | slice 3.2% (1,915 cells); top of 250cef9 9.5% (3,549 cells, mostly HB delay cells), a miss | own check on the final slice and the top's global-route database |
| Static IR drop | 0.6% in a slice, 1.8% at the top | slice VDD 0.67%, VSS within 0.6% (pending); the grid of b4167ff read 0.27% on the same placement; top not computed | slice-signoff-2, `runs/slice-grid-and-clocks.rst` |
| Power | | slice 59.8 mW on the workload (estimate) | slice-signoff-2 |
| Scan | 8 chains a slice, 4 at the top, within 5% | slice 658 and 659 flops, no lockup latch; top 1,216 and 1,217 flops, one lockup latch (`clk` to `ctl_clk`); shift simulation passes on the final slice netlist | `build/*/scan_chains.txt`, `make scan-shift-slice` |
| BIST | passes on the final netlist, injected fault reported alone | passes on the RTL; on netlists see the open items | unit bench, `make bist-gate` |
| Coverage | 90% of lines and branches | slice 99.5% and 99.4%, top 98.6% and 94.6% | CI run of 6ed95db, sign-off coverage check in CI |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 20 of 20 (sign-off run of f1a2220); top 28 of 30 and 19 of 20 on the default draw, 24 of 30 on `--seed 2` | sign-off's mutants check alone, bench of da03193 |
| DRC, LVS, routing | clean | slice: DRC and LVS pass, no router marker; top of a8d7f00's flow: LVS and routing pass, DRC not seen | slice-signoff-2, top-route-2 |
| Protocol models | ownership, data, order, deadlock | all properties hold | `make model`, `doc/models.rst` |

Lockup latches: no chain joins registers of two partitions, since every slice
chain runs from a top `scan_in` port to a top `scan_out` port. A latch at a
slice chain's end would launch `scan_out` on the falling edge, which the
output budget of the scan ports in the functional modes (40% of the period at
the top) cannot hold, so the slice chains end on their last flop. The top's
one latch sits where chain 67 passes from `clk` to `ctl_clk` registers.

The constraints set no clock-path slew limit, so no clock-slew script of the
project's own stands beside the sign-off command's check of clock-pin slew.

## Open items

- Slice (`signoff/pending`): VDD drop 0.67% against 0.6%, clock-pin slew at TT
  up to 66.4 ps on five pins (limit 60 ps) and data slew at SS up to 0.339 ns on
  four pins (limit 0.32 ns), all on the layout of f1a2220. The flow of b4167ff
  addresses each (denser M5 straps, clock nets at double width and spacing,
  slew repair after the timing repairs). Its detailed routing converged slowly
  with the wider clock wires (19,363 violations after the first pass, 399 after
  the twelfth) and had not finished when the session ended. The double-width
  rule should probably go only to the leaf nets under the clock gates.
- Top (`signoff/pending`): the first sign-off run failed on setup (-1.83 ns),
  hold (-74 ps), slew (3.8 ns), 75 unlisted crossings, gate-level runs and the
  IR setup. The fixes are committed but not judged: balanced clock groups,
  12 um channels, straps built after global routing, slew repair on routed
  parasitics, hold repair with delay cells, slice scan ports beside their
  slices, paired synchronizer stages on the chains, M9 straps under the bumps
  and the assertion guard in the slice RTL. The new top was built on the slice
  views of f1a2220 and was in detailed routing (107,034 violations after the
  first pass) when the session ended.
- At the new top's global route 154 nets still detour round the column. Bus
  stage 3 was placed two slices below the pair it feeds, and its nets to slice 7
  read -472 ps. The stages need placing in the channel below their pair; two
  tries with placement regions failed in placement and were not kept.
- Flat timing of the unit (`make check-flat`) has not been run on sign-off
  outputs of a routed top.
- The 68-chain shift simulation (`make scan-shift-top`, 84,932 bits, pass) and
  the BIST runs (`make bist-gate`: bist, bist_fault, bist_trst, pass) ran on the
  slice's final netlist with the top's stitched netlist, not the top's final one.
- Model cases 18 to 20 of `doc/models.rst` have no bench replay yet.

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
| `make place`, `make route` | Both levels through detailed placement, or to the GDS |
| `make check-floorplan` | The placed slice held to its floorplan targets |
| `make signoff` | Both levels to GDS, the sign-off command at both levels, then flat timing, cell mix, utilization, scan shift, BIST on the netlists, the four-state check and the floorplan check; ends with `N passed, M failed` |
| `make checks`, `make checks-bad` | The own checks (flat timing in sta, SLVT share and hold cells, utilization), and their failing cases |
| `make scan-shift-slice`, `make scan-shift-top`, `make bist-gate` | Gate-level scan shift of every chain and BIST runs on the netlists; each has a `-bad` case that must fail |

Tools: the machine's `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5,
Icarus Verilog 13, and rumur (Debian package) for `make model`. Build output
goes to `build/`.
