Top on the final slice views with corridors outside the slices (top-route-6, top-signoff-6)
===========================================================================================

The top of a9db542 was built from synthesis to GDS in a separate work tree with
``make route-top FLOW_THREADS=10`` on the views of slice-route-7 after its ECO stage, the views
that slice-signoff-6 signed off. Its flow is that of top-route-5 with the corridors of a9db542,
which give a detoured net M7 over its whole corridor and the lower layers only outside the slices.
Its databases were copied into the main tree and signed off in every mode with
``signoff run signoff/bharal_tlb.toml -j 8`` (top-signoff-6, not recorded in
``runs/signoff.csv``).

Flow
----

Stage times (s): gplace 113, cts 138, stitch 14, repair 60, groute 94, reroute 39,
droute 5,665, final 22, gds 15.

.. code-block:: text

   flow: u_slice0   x    5.04.. 260.04 y  39.984..124.984, channel below 9.984 um
   flow: 4 chains of 1218 to 1218 flops, 1 lockup latches
   groute:  Total wire overflow: 23   flow: 48 nets leave their pins' box by more than 20 um
   reroute: Total wire overflow: 34   flow: 33 detoured nets given a corridor of 3 um over their pins
            flow: 0 nets leave their pins' box by more than 20 um
   droute:  markers after each pass 9089 851 270 60 1 0

Detailed routing ended clean after six passes in 94 minutes. The fifth pass, which the previous
record took for stalled, spent 21 minutes between 50% and 60% of its regions on 10 threads and
then finished. CUGR still leaves a wire overflow of 23 in the first route and 34 in the second,
against none on the placed top of top-trial-5.

Sign-off
--------

.. code-block:: text

   PASS  routing, drc (432 of 2,160 windows), lvs: no marker, short or open
   fail hold/func/SS: -0.018343 ns, scan_in[3] to u_slice0/scan_in[3]; 7 of 12713 endpoints miss
   fail hold/func/TT: -0.01366 ns, scan_in[64] to u_control_port/g_byte[5].byte_q[0]$_DFF_P_/SI; 14 of 12713 endpoints miss
   fail hold/func/FF: -0.013651 ns, fp_data[50] to u_slice0/fp_data[50]; 54 of 12713 endpoints miss
   fail drop/VDD: 3.4826 % (at most 1.8), 24.4 mV at u_slice3 (132.534, 367.497)
   fail drop/VSS: 3.4603 % (at most 1.8), 24.2 mV at u_slice2 (132.534, 272.121)
   fail port_skew/func/SS/clk: 0.069776 ns (at most 0.04715), u_bus_stage3/bc_vol_out[2]$_SDFF_PN0_/CLK at 0.7024, mean 0.7722
   fail slew/func/TT: 103.32 ps (at most 60), u_tap/status_shift_q[31]$_DFFE_PN0P_/CLK; 102 of 5013 pins over
   figures: setup_slack_ns=0.030527 hold_slack_ns=-0.018343 power_mw=490.50 die_area_um2=209615 utilisation_pct=85.02

Routing, DRC and LVS pass at the top for the first time: the shorts, markers and M7 spacing
errors of top-route-5 came from corridor nets inside the slices, and the corridors of a9db542
removed them. Setup meets in every mode (+30.5 ps at SS).

Hold
----

Every hold miss lies on an input port. The flow's timing session loads both corners, and the
inputs' budgets count from the register nearest the mean clock arrival, which that session picks
over both corners at once and sign-off at each corner alone. The ECO stage's first session on this
layout read +2.9 ps on ``scan_in[3]`` into slice 0 at the slow corner where sign-off reads
-18.3 ps: its reference register is clocked at 745.1 ps (early) against sign-off's 723.9 ps. The
slice's clock pin (529.7 ps) and the slice view's hold time (230.4 ps) agree in both. The ECO
stage of the top therefore holds the core clock's inputs 25 ps earlier than the SDC does while it
repairs hold.

Clocks
------

The slowest ``tck`` pins are eight ``u_tap/status_shift_q`` registers at x 27.6 to 32.8 um,
y 221 to 226 um, in the channel below slice 2, driven by ``clkbuf_4_8__f_tck`` at (83.6, 316.2)
um, in the channel below slice 3. That is the slice's finding: a narrow leaf whose buffer stands
apart from its registers. ``u_bus_stage3/bc_vol_out[2]`` is clocked 69.8 ps before the mean
arrival of 772.2 ps at SS; the ECO stage's own count of the same register reads 69.0 ps.

IR drop
-------

The drop peaks at the centre of each slice, x = 132.534 um. The voltage map lists each slice as a
single node at its centre, and the current map shows where the slice's current enters: through
the M6-M7 via arrays at x = 132.534 um on each of the slice's M6 straps (19.5 mA in the largest),
while the M6 straps of the slice carry microamperes elsewhere. Sign-off hands the whole 60 mW of a
slice to the centre of its pin shapes, so all of it runs down the one M7 strap pair over that
line. A slice draws its current over the width of its straps.

``make ir-spread`` (``scripts/ir_spread.tcl``) solves the same grid with the same instance power
(sign-off's ``power/instances.tsv``), the slice at its own run's 60.0 mW and the same bumps, in a
scratch copy of the database in which each M6 pin shape of the slice is cut into 10.8 um pieces,
one under each of the top's M7 strap pairs. Layer resistances are the platform's: 0.38 ohm a
square on M6 and 0.40 on M7 to M9, 8.2 ohm a V6 or V7 cut and 6.3 a V8 or V9 cut.

.. list-table::
   :header-rows: 1

   * - Model
     - VDD
     - VSS
   * - sign-off (top-signoff-6)
     - 3.4826%, 24.4 mV at u_slice3
     - 3.4603%, 24.2 mV at u_slice2
   * - ir-spread, shapes whole
     - 3.482%, 24.37 mV at u_slice3
     - not run
   * - ir-spread, 10.8 um pieces
     - 1.295%, 9.07 mV at a clock buffer at (198.6, 601.8) um
     - 2.864%, 20.05 mV at bus-stage buffers in the top row of the channel below slice 1, (149.2, 133.9) um

With the shapes whole the check reproduces sign-off's figure. With the current spread, VDD meets
the top's 1.8% share, close to the design specification's estimate of about 1.1% for the mesh,
and VSS elsewhere reads about 6 mV, but VSS misses at two spots: 20.0 mV in the top row of the
channel below slice 1 and 12.4 mV in the one below slice 2. In every channel the top row's VSS rail
(y = 133.92 um below slice 1) has no M5 strap: the core grid's M5 straps stop at the slices' 1 um
halo, and the last via that fits lies on the rail one row lower, so the straps end at 133.403 um.
That rail is fed only along the rows, and the bus-stage buffers that crowd it below slice 1 draw
enough to lift it. Sign-off's own map reads 15.3 mV there, under its peak at the slices' centres.

The miss stands in ``signoff/pending`` as a ``tool:`` row for sign-off's model of the slice's
current, with the own check's VSS figure and its cause. ``make ir-spread-bad``, which feeds the
unit from one bump a net, must fail the check.

top-route-7
-----------

The top of ec67d3a was built again from the power stage in a separate work tree
(``make route-top FLOW_THREADS=8``, the same slice views), with the core grid stopped 0.5 um from
the slices instead of 1 um. The power stage then put an M4-M5 via on the top row's VSS rail in
every channel (the M5 straps end at 133.943 um below slice 1, against 133.403 um). The run also
had the clock stage of 1fd55de: 31 leaves over 40 um split and 39 leaf buffers moved among their
registers. Global placement met setup by 4.2 ps. The global-route stage stopped:

.. code-block:: text

   groute: Total wire overflow: 55
   [WARNING EST-0026] Missing route to pin u_bus_stage1/bc_data_out\[3\]$_DFF_P_/SE in net net10039.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_arbiter/last_q\[1\]$_SDFFE_PN1P_/QN'
   and net 'net7932' at grid (143925, 226575): found route to 3 pins, expected 4

CUGR left the scan enable net and another without a route to some of their pins, and the repair
on global routes stopped on them. The run changed two things at once, so the halo of 0.5 um is not
kept: ``PDN_MACRO_HALO`` stays at 1 um until a run tells the two apart. The layout of this pass
is top-route-6 with the top's ECO stage.

top-signoff-7: top-route-6 on the slice of slice-route-8
--------------------------------------------------------

Once slice-route-8 was signed off, the top of top-route-6 had its GDS streamed again with the new
slice's GDS (the gds stage) and was signed off in every mode in a separate work tree on the new
slice's views (``signoff run signoff/bharal_tlb.toml -j 6 --record``, top-signoff-7).

.. code-block:: text

   PASS  lvs, routing, drc, electrical, crossings, equiv, bench, power, corners, sdc, levels
   SIGNOFF FAIL bharal_tlb (not signed off): 24 passed; failed: macros; open: ir, slack, clocks
   FAIL  macros: lef/tlb_slice: 12 differences from the LEF that the layout was made with:
         the obstructions on LVTN, the obstructions on LVTP, ... and 7 more
   fail hold/func/SS: -0.021558 ns, scan_in[3] to u_slice0/scan_in[3]; 5 of 12713 endpoints miss
   fail hold/func/TT: -0.01366 ns, scan_in[64] to u_control_port/g_byte[5].byte_q[0]$_DFF_P_/SI; 15 of 12713
   fail hold/func/FF: -0.013966 ns, fp_data[7] to u_slice0/fp_data[7]; 57 of 12713 endpoints miss
   fail drop/VDD: 3.4816 % (at most 1.8), 24.4 mV at u_slice3 (132.534, 367.497)
   fail port_skew/func/SS/clk: 0.069776 ns, u_bus_stage3/bc_vol_out[2]$_SDFF_PN0_/CLK
   fail slew/func/TT: 103.32 ps (at most 60), u_tap/status_shift_q[31]$_DFFE_PN0P_/CLK; 102 of 5013 pins over

Setup meets by 20.6 ps at SS (30.5 ps on the views of slice-route-7), DRC passes in the 432 of
2,160 windows that the deck ran on, and the top's levels check passes on slice-signoff-7. The new
abstract's obstructions reach 84.947 um where those of slice-route-7 reached 84.911 um; the pins
are unchanged, and routing, DRC and LVS pass with the new slice's GDS.

At the BIST load (``signoff run ... -D workload=test=bist ... --only power,ir``) the unit draws
490.05 mW against 490.36 mW of the workload, each slice counted at its own run's 59.98 mW (its
BIST run, ir-bist-slice, gives 60.1 mW). Sign-off reads 3.481% on VDD and 3.459% on VSS, as at
the workload. ``make ir-spread`` on that run, with the slices at 60.1 mW (491.0 mW in all), reads
1.296% on VDD and 1.572% on VSS: the bus-stage buffers of the channel rows are idle in BIST, so
the functional load is the heavier one for the top's VSS. ``make ir-spread`` on
this run reads 1.295% on VDD and 2.863% on VSS. ``make scan-shift-top`` passes on both final
netlists (68 chains, 85,000 bits).

The top's ECO stage ran on top-route-6 with the new slice views: 447 cells added (hold cells,
two leaf copies and four delay buffers), 509 placed anew, 43 tck and other leaf buffers moved
among their registers, 161 cells of the test control register's fan-out swapped to SLVT, and
956 nets plus 1,490 nets of the neighbouring cells routed again. Its first run stopped with
DRT-1231 (a pin without access point beside the new hold cells). The second, which also reroutes
the 1,490 nets of the cells beside the new ones, left 3,736, 512 and then 4,195 router markers
after its first three passes: the router was not converging, and the run was stopped. The ECO's
hold cells sit in the crowded port strips and channel rows; a smaller set of rerouted nets, or
hold cells placed away from the strips, is the next thing to try.
