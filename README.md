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

The design is **not signed off**. Five defects found after layout (DD-1 to
DD-4 and DD-6 in the design review table) were mended in 4c0c2d3, 1f1e0b9
and 6dae9e5, so the RTL has changed since the top layouts that the rest of
this page describes. No top of the mended RTL has reached GDS: the last tops
that did are top-route-8 (GDS at c1d645b's flow, top-signoff-10 open on the IR
`tool:` row alone) and top-route-15 (4f01867, failed sign-off on setup), both
of the RTL before the mends, with all four of the top's defects.

The slice of the mended RTL was built again from an empty build folder,
slice-route-12 (`runs/slice-route-12.rst`, built at 69a090f, the slice flow
of 1561a65), and gives **SIGNOFF PASS** in every mode (slice-signoff-11):
setup +11.1 ps, hold +1.3 ps, clock-pin slew 40.8 ps at TT, port-register
skew 32.6 ps, worst pin slew 301.6 ps at FF (limit 320 ps), IR drop 0.37%,
60.0 mW (an estimate, on typical-only SRAM views), DRC, LVS and the rest. The
top of the mended RTL is being built from empty on that slice's abstract
(top-route-20, `runs/top-route-20.rst`, the flow of fabb432): it has passed
detailed routing (2 markers left to its eco stage, which reads -141.3 ps of
setup before its edits) and has not reached GDS or sign-off.
Everything below that names slice-route-8 or top-route-8 to -15 is of the
RTL before those commits.

Of that earlier RTL, slice-route-8 gives SIGNOFF
PASS in every mode (slice-signoff-7), with setup +11.9 ps, hold +1.3 ps,
clock-pin slew 33.9 ps, port-register skew 42.9 ps, IR drop 0.28% and
60.0 mW (an estimate, on typical-only SRAM views). The top, top-route-8, was
built on that slice's abstract on a 265 x 791 um die with 10 um channels, the
whole power grid before placement and an M8 and M9 mesh under a bump map taken
from the die. Its sign-off (top-signoff-10) passes every check but one in every
mode: setup +8.2 ps at SS, hold +4.8 ps at FF, clock slew and skew, routing,
DRC, LVS, the macros and the electrical checks. Its hold cells are 9.05% of its
cell area (cell-mix-13), over the plan's 8% (see Open items). The one item open in sign-off is its
IR figure of 3.48% against 1.8%. It comes from how the sign-off command feeds a
slice (its whole current at the centre of its pin shapes, a `tool:` row in
`signoff/pending`); the project's own `make ir-spread`, which spreads the
current over the slice's supply pins, reads 1.190% on VDD and 1.305% on VSS
(top-signoff-8). The records are `runs/slice-route-8.rst` and
`runs/top-route-8.rst`.

Release 1.0 is commit 75419db, built by one `make signoff` from a clean
checkout (release-try-3, `runs/release-1.0.rst`). Its slice gives SIGNOFF
PASS, also with `--release`; its top, rebuilt on that slice, gives SIGNOFF FAIL:
besides the IR row it misses setup by 96.6 ps on `res_data` outputs and by
18.7 ps on `l2_rsp_data` registers, `tck` clock-pin slew (201.8 ps at TT), port-
register skew and one pin's slew, and flat timing misses setup by 105.6 ps. A
clean rebuild does not repeat top-route-8: it routed with 28% more wire. The
release is not signed off. The cause is now found: the top's global placement,
run to the placer's default stop, added a quarter to its wire in its last
iterations, and top-route-8 had escaped that only through the placer's
divergence check. The flow now places the top at density 0.70 with a fixed
stop at overflow 0.20 (CUGR overflow 13 on the release's own inputs, against
139; gplace-density-1). The top built again on the release's slice with that
flow (top-route-11, `runs/top-route-11.rst`) held at 122 router markers: nets
to a slice's pins under an M7 strap pair, run over the slice below on the
unusable track between the pair's straps or on one track beside them. The
groute stage now obstructs those gaps and the corridors of detoured nets put
their M7 guide in a gcell column of its own clear of the straps; the eco,
hold_trim and hold_fix stages take the wires of the nets in the markers
between routing rounds. With that the droute stage ends at 2 markers
(top-route-12, `runs/top-route-12.rst`). Its eco stage's later rounds reported the
same markers as the first while the database that it wrote held none of
them: within one OpenROAD session the detailed router keeps the design that
its first call read (top-route-13, `runs/top-route-13.rst`), and a route in a
new session starts again over the whole die. The eco, hold_trim and hold_fix
stages now run up to seven passes in their first session, which ended
top-route-14's eco stage and its hold_trim stage with no marker. top-route-14
is the first top that the committed flow (1088486) has built to GDS since the
release: sign-off (top-signoff-14) passes DRC, LVS, routing and the rest, and
its hold cells are 7.80% of the top's cell area (cell-mix-14), but it fails
setup (-175.1 ps at SS), electrical and clock-pin slew: the stock incremental
global route of the late stages sent five new or changed nets round the
column (293 to 338 um of wire each), and three resizer wire buffers on `tck`
stood far from their registers (`runs/top-route-14.rst`). Those nets now get
corridors and those leaves are mended (4f01867). top-route-15, built so
(`runs/top-route-15.png`), fails sign-off (top-signoff-15) on setup alone
besides the IR row: -52.0 ps at SS on the `l2_rsp_data` port paths into
`u_broadcast/response_data_q` (98 endpoints), behind the eco stage's HB2xp67
delay cells; electrical, clocks, DRC and LVS pass, hold is +5.1 ps at FF and
the hold cells are 7.86% (cell-mix-15). Flat timing of the unit on it
(check-flat-15) misses setup at SS by 40.6 ps on the same paths, and in jtag
mode by 36.1 ps on the test control register's scan-enable tree into
`u_slice3`. 03ea666 charges those cells their delay; it is not yet built.

## RTL freeze

The RTL is frozen at commit f1a2220. Later changes came with their reasons.
Each channel stage registers its own reset (0d219ee), because the column
reset's buffer tree missed setup by 177 ps in placement trial top-stages-1
(`runs/top-stage-placement.rst`). Five defects found after layout, DD-1 to DD-4
and DD-6 in the design review table, were mended in 4c0c2d3 (the slice's
request order), 1f1e0b9 (the control port's outputs during its reset, the test
control flops, and the BIST flags across a core reset) and 6dae9e5 (the
arbiter holds new requests while a control header waits), each with a bench
run that fails on the RTL before it. A later RTL change needs a reason from a report, a
review finding or a failing test.

| Level | Standard cells | Macros | Outline | Outline goal |
|---|---|---|---|---|
| Slice | 4,530.4 um2 (sign-off, slice-signoff-11), 27,566 cells after synthesis | 7,174 um2 (one 64x256, eight 256x64) | die 255 x 85 um (21,675 um2), core 253.92 x 83.70 um | at most 22,100 um2 |
| Top | 3,497.7 um2 (sign-off, top-signoff-10); 14,124 cells after synthesis | eight slices, 173,400 um2 | die 265 x 791 um (209,615 um2), channels of 9.984 to 9.992 um | at most 213,100 um2 |

The unit outline follows from the slice's: a 30 um south strip, a 10 um
channel below each slice (the specification's limit), and 1 um above the last
slice for the core margin, so 30 + 8 x (10 + 85) + 1 = 791 um. At 8 um the
channels overflowed in global routing (`runs/top-channels-and-grid.rst`); the
top routes them at 10 um (`runs/top-route-6.rst`, `runs/top-route-8.rst`).

## Targets and results

The run of each figure is named in the last column; records are in `runs/`.
Slack through the fakeram macros rests on their typical-only views and is an
estimate, as is the power, which adds 2.5 mW for each macro read every cycle.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 943 ps at SS, every mode, SS and FF | slice of the mended RTL: setup +11.1 ps, hold +1.3 ps (slice-signoff-11); earlier slice: setup +11.9 ps, hold +1.3 ps; top: setup +8.2 ps at SS, hold +29.7 ps at SS, +17.5 ps at TT and +4.8 ps at FF, in every mode; flat timing of the unit: see Open items | slice-signoff-11, slice-signoff-7, top-signoff-10 |
| Throughput | 64 tile translations a cycle | 64.00 | unit bench `workload`, sign-off bench check |
| Hit latency | at most 8 cycles | 7 | unit bench `workload` |
| Slice size | about 24,000 cells | 27,566 after synthesis (`REPLAY_DEPTH` 8; 27,163 before the tracker's age matrix) | slice-signoff-11, `runs/slice-replay-depth.rst` |
| Top size | about 13,000 cells of its own | 14,124 after synthesis | `make synth-top`, top-route-4 |
| Outline | slice at most 22,100 um2, unit at most 213,100 um2 | slice 21,675 um2 (255 x 85 um), unit 209,615 um2 (265 x 791 um) | `die_area_um2` goals in slice-signoff-6 and top-signoff-6 |
| Slice utilization | 54% | 55.5% routed (cells with taps and macros over the core) | `make check-utilization` on slice-route-12 (utilization-slice-12) |
| SLVT share | at most 32% of cells at each level | slice 18.3% (14.8% of area; cell-mix-slice-12 on slice-route-12), top 17.5% (12.3% of area) | `make check-cell-mix` on the final databases of slice-route-8 and top-route-8 (cell-mix-11) |
| Hold buffers | under 8% of cell area | slice 3.39% (2,105 cells, cell-mix-slice-12 on slice-route-12); top 9.05% (3,116 cells, 316.5 um2), missed (8.95% before the check counted the flow's own `eco_hold_` and `hold_fix_` delay cells); the flat-timed hold_trim stage removed 508 cells (51.8 um2), about 7.7% before hold_fix, on top-route-10, whose route did not end clean (see Open items); 7.86% (2,745 cells, 272.8 um2) on top-route-15, which fails sign-off on setup | cell-mix-13 on top-route-8; hold_trim stage log of top-route-10; cell-mix-15 |
| Static IR drop | 0.6% in a slice, 1.8% at the top, at both loads | slice 0.3717% on the workload and 0.3726% in BIST (the workload is the heavier, 60.02 mW against 59.92 mW; slice-signoff-11 and `make ir-bist-slice` on slice-route-12, ir-bist-slice-12); top: sign-off 3.48% on VDD and 3.46% on VSS with each slice's current at the centre of its pins (a `tool:` row), `make ir-spread` 1.190% on VDD and 1.305% on VSS with it spread over the pins (top-route-8); at the BIST load on top-route-8 the functional load stays the heavier (490.5 mW against 490.3 mW), sign-off 3.48% and ir-spread 1.190% and 1.305% | slice-signoff-7, top-signoff-10 and -12, ir-spread on top-signoff-8 and -10, ir-bist-top-13 and ir-spread-bist-13 |
| Power | | slice 60.0 mW, unit 490.5 mW on the workload (estimates) | slice-signoff-11, top-signoff-10 |
| Scan | 8 chains a slice, 4 at the top, within 5% | slice 664 and 665 flops, no lockup latch (slice-route-12; shift passes, scan-shift-slice-12); top 1,218 flops on each chain, one lockup latch (`ctl_clk` to `clk`); shift simulation passes on both final netlists (68 chains, 85,000 bits) | `build/*/scan_chains.txt`, `make scan-shift-slice` on slice-route-8, `make scan-shift-top` on top-route-8 |
| BIST | passes on the final netlist, injected fault reported alone | bist, bist_fault and bist_trst pass on the final netlists of both levels | `make bist-gate` on slice-route-8 and top-route-8 |
| Coverage | 90% of lines and branches | slice 99.5% and 99.4%, top 98.6% and 94.6% | CI run of 6ed95db, sign-off coverage check in CI (passed again in slice-signoff-3 and top-signoff-4) |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 20 of 20 (sign-off run of f1a2220; passed again in slice-signoff-3); top passed in top-signoff-4 | sign-off's mutants check |
| DRC, LVS, routing | clean | slice: DRC (47 of 234 windows), LVS and routing pass (slice-signoff-11); top: routing, DRC (432 of 2,160 windows) and LVS pass (top-signoff-8 to -11) | slice-signoff-11, top-signoff-10 |
| Pin sides | L2 port, control port and test pins on the south edge | L2, control and JTAG pins and `scan_in[67:64]`, `scan_out[67:64]` on the south edge; `scan_in[63:0]` and `scan_out[63:0]`, 128 of the 136 scan pins, on the west edge at each slice's height: missed, listed in `signoff/pending` | `make check-floorplan-top` |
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

- The mended RTL (4c0c2d3, 1f1e0b9, 6dae9e5) is signed off at the slice
  alone (slice-route-12, slice-signoff-11). Its top, top-route-20, is routed
  through its droute stage (2 markers); its eco, hold_swap, hold_trim,
  hold_fix, final and gds stages, the top's sign-off, flat timing, BIST on the
  final netlists, scan shift at the top and the top's own checks have not run
  on the mended RTL. A build from empty takes about 4 h for the slice (its
  detailed route alone 12,577 s on slice-route-12) and, from the records of
  top-route-14 and -18, 5 to 10 h for the top, so it does not end within one
  working session; each stage's database stays under `build/` for the next.
- The earlier top of the mended RTL, top-route-18 (`runs/top-route-18.rst`),
  read -141.9 ps of setup at SS before its eco stage on input ports into
  `u_slice7` behind three HB4xp67 hold cells each (`scan_in[62]` to
  `u_slice7/scan_in[6]`, `fp_data` into `u_slice7`). Its databases were lost
  with the build folder; top-route-20 repeats its figures up to global
  routing, and its eco stage read -141.25 ps of setup before its edits, on the
  same input ports into `u_slice7` behind three HB4xp67 hold cells (335 ps at
  SS on `fp_data[497]`; `runs/top-route-20.rst`).
- Top global-route stage: on top-route-17 it took 6,724 s (244 to 926 s on
  earlier tops), nearly all in its two setup repairs on the global routes,
  which read -364.8 and -292.9 ps on scan-enable pins where 240 GRT-0304
  lines show lost guides. On top-route-18 it took 552 s, because its first
  setup repair stopped on RSZ-0074 at once and the rest ran on placement
  parasitics; its CUGR route had 263 of overflow (72 on top-route-17), and
  the reroute stage 882. top-route-19's groute stage (781 s) stopped the same
  way (RSZ-0074) after 66 GRT-0304 lines, with CUGR overflow 247 and 606 in
  the reroute stage. The causes are not found.
- Scan pins: `scan_in[63:0]` and `scan_out[63:0]` are on the west edge, where
  the requirements put test pins on the south edge. `make check-floorplan-top`
  fails on them (DD-5, a row in `signoff/pending`).
- Top IR drop: sign-off reads 3.48% on VDD and 3.46% on VSS against 1.8%,
  because it hands each slice's current to the centre of its pin shapes
  (`tool:` row; tried again with signoff 1.6d in ir-retry-1 to -3 and on
  top-route-14's layout in top-signoff-14, 3.4814% and 3.4587%, unchanged).
  `make ir-spread`, with the current spread over the slice's pins and the core
  grid stopped 0.5 um from the slices, reads 1.189% on VDD and 1.305% on VSS
  on top-signoff-10 (top-route-6 read 2.863% on VSS at the top row of each
  channel).
- Top hold cells: 9.05% of the top's cell area on top-route-8 (3,116 cells,
  316.5 um2, cell-mix-13, with the flow's own `eco_hold_` and `hold_fix_`
  delay cells now counted; 8.95% without them) against the plan's 8%. Most
  hold the core clock's inputs: the flat session's input reference is the
  mean of every register, the slices' included, and the top's tree is some
  760 ps deep at SS with 5% derates. Three attempts: the clock tree and repair
  stages of top-route-5 to -8 (11.2% on top-route-4, 6.9% on top-route-5 while
  it still missed hold on `scan_in[3]` by 14 ps, 8.95% on top-route-8 once the
  inputs were held for sign-off's references); a hold_trim
  stage timed against the top's own sign-off references (6d112b8: 7.07%, sign-off
  passing, but flat timing missed hold on slice inputs by 14.9 ps, check-flat-12,
  so it was taken out); and the hold_trim stage now in the flow, timed in the
  flat check's own sessions in all five modes at SS and FF with 10 ps kept
  (`runs/top-route-10.rst`). Its first run, top-route-10, removed 508 cells
  (51.8 um2, about 7.7% before hold_fix) with every flat session keeping the
  margin through them, but its detailed route, sent over the whole die again by
  a DRT-1231 retry, ended with 298 markers (clock nets against the rails), and
  the run stopped in hold_fix with the session. Sign-off and the own checks did
  not run on it. On top-route-14, built by the committed flow, the stage
  removed 736 cells (75.1 um2) and its route ended clean: the check reads
  7.80% (2,721 cells, 270.4 um2, cell-mix-14), within 8%, but that layout
  fails sign-off on setup and slew (see above), so the recorded final top is
  still top-route-8's layout and the miss stands in `signoff/pending` as the
  project's own row `cell-mix:bharal_tlb:hold`.
- Top global routing: every run with the clock stage of 1fd55de logs GRT-0304
  during the repairs on global routes (a guide that no longer covers a pin) and
  reads garbage slack there (-864 ps on `u_slice7/rst_n`); the next stage's
  fresh route reads -193 ps, as on top-route-6, and detailed routing ends
  clean. On top-route-11 it stopped the first setup repair (RSZ-0074), and the
  stage now falls back to placement parasitics for its repairs. The cause is
  not found. CUGR's wire overflow is 50 (89 in the second route) on
  top-route-8, 13 (22) on top-route-11; not zero.
- Top delay cells: the ECO's `HB2xp67` cells ahead of the `l2_rsp_data`
  registers add about 74 ps at SS where the ECO allowed 30: on top-route-8
  setup there fell from 145.9 ps to 8.2 ps, and on top-route-14 59
  `response_data_q` pins missed setup, down to -50.0 ps (top-signoff-14).
  03ea666 charges each cell its delay (80 ps for HB2xp67, else a BUFx2 at
  50 ps); on top-route-15's droute database the eco's session then put in 61
  cells instead of 252, with setup +5.5 ps and hold -8.5 ps against inputs
  held 30 ps early. Not yet built to GDS or signed off; top-route-15, built
  before it, missed setup there by 52.0 ps (top-signoff-15).
- Flat timing of the unit (`make check-flat` on the final layouts of
  top-route-8 and slice-route-8, check-flat-10) passes all 10 sessions: setup
  +11.9 ps at SS and hold +3.7 ps at SS and +2.6 ps at FF in the functional
  modes. This is the project's own check, not sign-off's.
- Top hold_fix stage: its detailed route of 36 nets worked over the whole die
  (four passes, 62 minutes on 8 threads beside other runs), and 70 minutes for
  no cell at all in the release run. It now adds nothing and routes nothing
  when no register pin needs a delay cell; with one cell or more it still
  routes over the whole die.
- Views: `make views` and `views-check` pass at both levels: the slice's on
  slice-route-8 within 1.1 ps of slice-signoff-7 (views-slice-8), the top's on
  top-route-8 within 0.2 ps of top-signoff-10 (views-top-10).
- Release 1.0 (75419db, release-try-3) is made and not signed off: its top
  fails sign-off on slack, clocks, electrical and the record besides the IR
  row, and its own checks fail flat setup (-105.6 ps at SS) and the hold-cell
  share (8.00%, by the count of 75419db); the rest is in `runs/release-1.0.rst`.
  The flow closes the top only in the recorded run top-route-8; a rebuild gives a
  layout of its own (repair-order-1), and this one routed worse (CUGR overflow
  139 and 247, 28% more wire). The release has no hold_trim stage.
- Top placement: the cause of the release's longer wire is traced to the
  placer's last iterations (HPWL 387,000 to 485,000 um for overflow 0.18 to
  0.10); the flow's fixed stop is in dc02078 (`runs/top-route-11.rst`). The
  top built with it on the release's slice, top-route-11, is still running:
  its global route overflowed by 13 and 22, its first setup repair on global
  routes stopped on RSZ-0074 after GRT-0304 (the stage now goes on with
  placement parasitics), and its first detailed route held one worker on one
  pass for 45 minutes at 34 GB, so the top's routes now run in rounds of at
  most four passes. Its route then held at 122 markers: `bc_data` nets to
  `u_slice7` run over the whole of `u_slice6` on the M7 track between the two
  straps of a pair, which no wire may use. top-route-12 built it again with
  those gaps obstructed and each detoured net's M7 guide in a gcell column of
  its own clear of the straps: 2 markers after the droute stage (4,783, 570,
  195, 2; two nets on one M7 track over `u_slice3`, one M3 short), 12 after
  the eco stage's first round, whose stage now takes the markers' nets' wires
  between rounds (8 nets), and its second round ended with the same 12: the
  nets went back to the tracks that their own guides allow (two nets in one
  gcell column over `u_slice3`). top-route-13 moved such nets to M7 columns
  of their own between rounds and stripped their neighbours' wires too; its
  rounds 2 and 3 reported the same 10 markers as round 1, but the written
  database holds the two nets on two tracks of their new column and none of
  the markers' shapes: the router, within one session, does not see wires
  taken from the database after its first call. Each later round now runs in
  a session of its own (8d17dcb), and so does a restart after DRT-1231
  (337d423; top-route-13b's restart in one session began at 1,030 markers
  where its round had begun at 742); with both the eco stage was routing
  again at the session's end (top-route-13c). With up to seven passes in the
  first session the eco stage of top-route-14 ended clean (10, 4, 2, 0 after
  the fourth pass); that top reached sign-off and failed it as above. The flow
  as committed has not yet given a top that closes on a clean rebuild. The pins' placement under the straps, the cause of the detours, is
  not changed (`runs/top-route-12.rst`, `runs/top-route-13.rst`).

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
synthesized top, the floorplan check with its failing case, the
four-state reset check with its failing case, the TAP bench and the test of the top's routing
corridors below M7 (with a pin inside a slice that must stop the flow). It ends with a line
`N passed, M failed`.

| Target | What it does |
|---|---|
| `make sim-slice`, `make sim` | Slice and unit testbenches in Verilator |
| `make sim-tap` | The TAP alone in Icarus, with the test control register's two bits settling 1.4 ns apart: `test_mode` and `scan_en` must stay low at every `clk` edge while BIST is entered and left |
| `make sim-depths` | Slice testbench at `REPLAY_DEPTH` 8 and 24 |
| `make xcheck` | Four-state Icarus run: no control output unknown after each reset |
| `make model` | Murphi models (about 5 minutes, outside CI) |
| `make mutants-top` | The unit's mutant check (about 15 minutes, outside CI) |
| `make place`, `make route` | Both levels through detailed placement, or to the GDS |
| `make check-floorplan`, `make check-floorplan-top` | The placed slice, or the placed top, held to its floorplan targets (channels, column, pin sides, layers, bumps at the top); each has a `-bad` case that must fail |
| `make bump-map`, `make check-bump-map` | Copy the bump sources that the top's power stage wrote into `signoff/bharal_tlb.toml`, or compare them (with `check-bump-map-bad`) |
| `make ir-bist-slice`, `make ir-bist-top` | Power and IR drop at the BIST load beside the workload's, against the same limits |
| `make ir-spread`, `make ir-spread-bad` | The top's static drop with each slice's current spread over its supply pins, from the sign-off runs of both levels; it stands in for sign-off's ir check at the top, which hands a slice's current to the centre of its pin shapes (a `tool:` row in `signoff/pending`); the bad case feeds the unit from one bump a net and must fail |
| `make signoff` | Both levels to GDS, the sign-off command at both levels, power and IR drop at the BIST load at both levels, then flat timing, cell mix, utilization, scan shift, BIST on the netlists, the four-state check, the floorplan checks and the spread IR check at both loads; ends with `N passed, M failed` |
| `make checks`, `make checks-bad` | The own checks (flat timing in sta, SLVT share and hold cells, utilization), and their failing cases (all 8 failed as intended in checks-bad-11; after the hold-cell count changed, the hold case alone failed as intended with 8,003 cells, `runs/top-route-10.rst`) |
| `make scan-shift-slice`, `make scan-shift-top`, `make bist-gate` | Gate-level scan shift of every chain and BIST runs on the netlists; each has a `-bad` case that must fail |
| `make pictures` | The routed layouts' pictures in `runs/`, from each level's final database |
| `make views`, `make views-check`, `make views-check-bad` | Hand-off views of both levels in `build/views/`, their check against the sign-off reports' slack, and its failing case |

Tools: the machine's `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5,
Icarus Verilog 13, and rumur (Debian package) for `make model`. Build output
goes to `build/`.
