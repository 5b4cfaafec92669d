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

The routed slice above; the routed top, with the eight slices as blocks, is
`runs/top-routed.png`.

The design is **not signed off**. In this pass the slice (slice-route-7 with
its ECO stage, slice-signoff-6) passes every sign-off check but one: clock-pin
slew at TT is 64.2 ps on 11 pins (limit 60 ps) and one port register sits
72.5 ps ahead of the mean (limit 47.2 ps). Setup (+17.7 ps), hold (+3.0 ps),
DRC, LVS, routing, IR drop (0.27%) and the gate-level runs pass. The top
(top-route-5, top-signoff-5) is built on a 265 x 791 um die with 10 um
channels, the whole power grid before placement and an M8 and M9 mesh under a
bump map taken from the die. Its setup and electrical checks pass; it misses
input hold by up to 14 ps, keeps 116 router markers and 22 shorts where
detoured nets were given corridors through the slices, drops 3.48% (VDD) and
3.46% (VSS) against 1.8%, and misses `tck` clock-pin slew (86 ps) and one port
register's skew (56 ps). Each miss stands in `signoff/pending` with its figure;
the records are `runs/slice-route-7.rst`, `runs/top-grid-and-routing.rst` and
`runs/top-route-5.rst`.

## RTL freeze

The RTL is frozen at commit f1a2220. One change came after it, with its reason
from a report: each channel stage registers its own reset (0d219ee), because
the column reset's buffer tree missed setup by 177 ps in placement trial
top-stages-1 (`runs/top-stage-placement.rst`). A later RTL change needs a
reason from a report, a review finding or a failing test.

| Level | Standard cells | Macros | Outline now | Outline at 54% |
|---|---|---|---|---|
| Slice | 4,419.6 um2 (4,517.1 um2 with taps), 27,163 cells after synthesis | 7,174 um2 (one 64x256, eight 256x64) | die 255 x 85 um, core 253.92 x 83.70 um | die 255 x 86.62 um, core 253.92 x 85.32 um (316 rows) |
| Top | 3,577.9 um2 (3,963.5 um2 with taps), 24,567 cells routed; 14,124 cells after synthesis | eight slices, 173,400 um2 | die 265 x 807 um (12 um channels) | die 265 x 819.5 um |

Slice figures are from the sign-off run slice-signoff-3 and the own checks on
the same database (55.0% utilization, cells with taps and macros over the
core). The top's are from the own checks on the final database of top-route-4
(83.4%). The channels between the slices are 12 um (8 um in the plan), because
at 8 um global routing left 23,031 of wire overflow in them
(`runs/top-channels-and-grid.rst`). The unit outline follows from the slice's:
a 30 um south strip, a 12 um channel below each slice, and the core margin
above the last, so 42 + 7 x 98.62 + 86.62 + 0.46 = 819.5 um.

## Targets and results

The run of each figure is named in the last column; records are in `runs/`.
Slack through the fakeram macros rests on their typical-only views and is an
estimate, as is the power, which adds 2.5 mW for each macro read every cycle.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 943 ps at SS, every mode, SS and FF | slice: setup -5.9 ps (4 clock-gate enables from `rst_n`), hold +2.2 ps; top: register-to-register setup and hold met, output setup -1.37 ns on `res_data[40]` (a detoured net) and up to -92 ps on 136 other `res_data` outputs, input hold up to -68 ps; flat timing of the unit: setup -1,463.5 ps, hold -53.2 ps at SS | slice-signoff-3, top-signoff-4, `make check-flat` on both |
| Throughput | 64 tile translations a cycle | 64.00 | unit bench `workload`, sign-off bench check |
| Hit latency | at most 8 cycles | 7 | unit bench `workload` |
| Slice size | about 24,000 cells | 27,163 after synthesis (`REPLAY_DEPTH` 8) | `runs/slice-replay-depth.rst` |
| Top size | about 13,000 cells of its own | 14,124 after synthesis | `make synth-top`, top-route-4 |
| Slice utilization | 54% | 55.0% routed (cells with taps and macros over the core) | own check on slice-route-6 |
| SLVT share | at most 32% of cells at each level | slice 18.1% (14.1% of area), top 14.9% (10.6%) | own check on the final databases of slice-route-6 and top-route-4 |
| Hold buffers | under 8% of cell area | slice 3.6% (2,195 cells); top 11.2% (3,932 cells, 3,844 of them HB delay cells), a miss | own check on the same databases |
| Static IR drop | 0.6% in a slice, 1.8% at the top | slice 0.27% on VDD and VSS; top 7.7% on VDD and 13.4% on VSS, a miss | slice-signoff-3, top-ir-4 |
| Power | | slice 59.9 mW on the workload (estimate) | slice-signoff-3 |
| Scan | 8 chains a slice, 4 at the top, within 5% | slice 658 and 659 flops, no lockup latch; top 1,218 flops on each chain, one lockup latch (`ctl_clk` to `clk`); shift simulation passes on both final netlists (68 chains, 85,000 bits) | `build/*/scan_chains.txt`, `make scan-shift-slice`, `make scan-shift-top` on top-route-4 |
| BIST | passes on the final netlist, injected fault reported alone | bist, bist_fault and bist_trst pass on the final netlists of both levels | `make bist-gate` on top-route-4 |
| Coverage | 90% of lines and branches | slice 99.5% and 99.4%, top 98.6% and 94.6% | CI run of 6ed95db, sign-off coverage check in CI (passed again in slice-signoff-3 and top-signoff-4) |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 20 of 20 (sign-off run of f1a2220; passed again in slice-signoff-3); top passed in top-signoff-4 | sign-off's mutants check |
| DRC, LVS, routing | clean | slice: DRC and LVS pass, no router marker; top: 725 router markers after three passes, 27 shorts in the LVS trace | slice-signoff-3, top-signoff-4 |
| Protocol models | ownership, data, order, deadlock | all properties hold | `make model`, `doc/models.rst` |

Lockup latches: no chain joins registers of two partitions, since every slice
chain runs from a top `scan_in` port to a top `scan_out` port. A latch at a
slice chain's end would launch `scan_out` on the falling edge, which the
output budget of the scan ports in the functional modes (40% of the period at
the top) cannot hold, so the slice chains end on their last flop. The top's
one latch sits on chain 64, where it passes from `ctl_clk` into `clk`
registers (chains that change clock go from the half-rate `ctl_clk` into `clk`,
`runs/top-stage-placement.rst`).

The constraints set no clock-path slew limit, so no clock-slew script of the
project's own stands beside the sign-off command's check of clock-pin slew.

## Open items

- Slice (`signoff/pending`, slice-signoff-3): setup -5.9 ps at SS on four
  replay-slot clock-gate enables from `rst_n` (the input budget counts from the
  registers' clock latency, and the gates' own clock is 123 ps earlier), and
  clock-pin slew at TT of 76.7 ps on 18 leaves of the gated replay-entry trees
  (limit 60 ps). Both need an ECO on the routed slice, which changes the views
  that the top was built from, so they wait for the next layout pass.
- Top detailed routing was capped at three passes to fit the session: 70,419
  router markers after the first pass, 4,973 after the second, 725 at the end,
  and the LVS trace found 27 shorts, one of them VDD to VSS. A repair run of the
  router on the routed database (a stage tried and not kept) began with 1,124
  markers and took 26 minutes a pass on 10 threads, as long as a late pass of
  the first route; the next pass should give detailed routing more passes.
- Top timing at the ports: `res_data[40]` misses output setup by 1.37 ns
  because the second global route sent its net round the column (2.1 ns of
  slew at `hold13211/A`); 136 other `res_data` outputs miss by up to 92 ps, and
  input hold misses by up to 68 ps (`scan_in[64]`, `l2_rsp_id`, `l2_rsp_valid`,
  `fp_valid`, `l2_rsp_data`, `fp_data`).
- Top clocks: `tck` clock-pin slew at TT of 94.2 ps on 62 pins (limit 60 ps),
  and port-register skew of 96 ps at SS on three registers of bus stage 3
  (limit 47 ps).
- Top static IR drop is 7.7% on VDD and 13.4% on VSS against 1.8% (top-ir-4);
  the worst points lie in the slices, whose own drop is 0.27%, so the top's
  path from the M9 straps to the slices' M6 pins needs a denser mesh.
- Top hold cells are 11.2% of its standard-cell area against 8%.
- Flat timing of the unit (`make check-flat`, both levels' final netlists and
  SPEFs): setup -1,463.5 ps at SS (`res_data[40]`) and -246.2 ps from the
  broadcast bus into slice 0, hold -53.2 ps from `scan_in[4]` into slice 0
  (`runs/top-route-4.rst`).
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
| `make pictures` | The routed layouts' pictures in `runs/`, from each level's final database |
| `make views`, `make views-check`, `make views-check-bad` | Hand-off views of both levels in `build/views/`, their check against the sign-off reports' slack, and its failing case |

Tools: the machine's `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5,
Icarus Verilog 13, and rumur (Debian package) for `make model`. Build output
goes to `build/`.
