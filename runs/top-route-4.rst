Top layout on the routed slice's views (top-route-4, top-signoff-4)
====================================================================

The top of cd61f39 was built from synthesis to GDS on the views of the routed slice of
slice-route-6 (``make route-top ... FLOW_THREADS=10``), with detailed routing capped at three
passes, and run through the sign-off command in every mode at SS, TT and FF
(``signoff run signoff/bharal_tlb.toml -j 8 --record``). It is the first top built on views of a
slice with the spread south pins and the channel stages held below their slice pairs.

``DROUTE_END_ITER`` was lowered from 12 to 3 in the top's settings while this run was in global
routing, before detailed routing began, once the first pass of the placed-view trial below had
shown about an hour a pass. The stages before detailed routing do not read it.

A trial on the views of the placed slice (top-stages-4, in a separate work tree, started while the
slice was still routing) reached 53,382 markers at 70% of its first detailed-route pass before it
was stopped to give its cores to this run.

Flow
----

Stage times (s): synth 42, placement 201, report 58, cts 173, stitch 16, repair 82, groute 115,
reroute 40, droute 3,996, final 14, gds 13.

.. code-block:: text

   flow: utilization 83.1% (cells 3349.8 um2, macros 173400.0 um2, core 212617.3 um2)
   report (placed, ideal clocks):  worst slack max 3.67   worst slack min 15.44   tns max 0.00
   cts: round 21, target 703.7 ps (slice latency 201.5 ps from the slice's views)
   flow: 4 chains of 1218 to 1218 flops, 1 lockup latches
   repair:   worst slack max -124.68   worst slack min -13.05   tns max -675.79   3010 hold buffers
   groute:   worst slack max 3.41     worst slack min 8.02     tns max 0.00      928 hold buffers
             Total wire overflow: 174 (CUGR)
   reroute:  worst slack max -1491.21 worst slack min 5.79     tns max -2375.24
             Total wire overflow: 164 (CUGR)
   droute:   markers 70419 after the first pass, 4973 after the second, 725 at the end

* The repair on global-route parasitics (new since top-stages-2) took the top from -124.7 ps
  setup and -13.1 ps hold after the placement-based repair to +3.4 ps and +8.0 ps, with TNS 0.
* The reroute stage routes the repaired netlist globally again before the straps are built.
  CUGR sent a few nets far round the column there: ``hold13211/A`` reached 2.4 ns of slew, and
  the output ``res_data[40]`` -1.49 ns. Those routes are what detailed routing followed.
* The first pass of detailed routing left 70,419 markers, mostly on M6, V6 and M7 (M6 shorts
  11,408, V6 cut spacing 11,961, M7 end-of-line keep-out 11,103), against 107,034 on 250cef9 with
  the packed slice pins. Pass two fell to 4,973 and pass three to 725.

Sign-off (top-signoff-4)
------------------------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
        fail shorts: 27 shorts: net2370 to net2481 to net2615 to res_data[53], net2115 to res_data[41],
             VDD to VSS to arbiter_mreq_addr[252] to clock_trunk_1_y, ...
   FAIL  routing      4 of 23 items passed   (the router's markers, by rule)
   OPEN  slack        66 of 90 items passed
        fail output_setup/func/SS: -1.3713 ns, u_slice0/res_data[40] to res_data[40]; 137 of 1862 endpoints miss
        fail hold/func/SS: -0.068148 ns, scan_in[64] to u_control_port/g_byte[5].byte_q[0]$_DFF_P_/SI; 68 of 12713 endpoints miss
        fail hold/func/FF: -0.040214 ns, ...; 152 of 12713 endpoints miss
   OPEN  electrical   16 of 31 items passed
        fail slew/func/SS: 3 pins over; worst hold13211/A 2.093 ns (at most 0.32), place11502/Y 0.4918 ns
   FAIL  clocks       44 of 55 items passed
        fail port_skew/func/SS/clk: 0.09625 ns (at most 0.04715), u_bus_stage3/bc_vol_out[5]$_SDFF_PN0_/CLK; 3 of 357 port registers over
        fail slew/func/TT: 94.162 ps (at most 60), u_tap/state_q[3]$_DFF_PN0_/CLK; 62 of 5013 pins over
   OPEN  ir           error drop/VDD: power.sources: ['M9', 28.5, 31.5] lies on no wire of VDD
   FAIL  drc          3 of 8 items passed, 4020 s
        fail rule/M7.S.1: 232 of 'Min. horizontal spacing between M7 : 32nm' ...; stock blocks have none
        fail rule/M7.AUX.3: 47, rule/M6.AUX.3: 12, rule/V6.S.1-2-3: 11, rule/V4.S.1-2-3: 4
        note: the deck ran on 438 of the die's 2187 windows; --seed draws others
   FAIL  levels       fail tlb_slice: build/signoff/tlb_slice/report.json says FAIL
   FAIL  structure, crossings, gatesim: only their pending rows, which had nothing left to hold
   SIGNOFF FAIL bharal_tlb (not signed off): 18 passed; failed: gatesim, structure, crossings, routing,
        drc, lvs, clocks, levels; open: ir, slack, electrical
   figures: synth_cells=14124 cell_area_um2=3577.9 wire_length_um=4.8741e+05 power_mw=489.68
        setup_slack_ns=-1.3713 hold_slack_ns=-0.068148 timed_endpoints=78543

* On the slice's timing views, register-to-register setup and hold meet in every mode and
  corner. What misses is at the ports: 137 ``res_data`` outputs at SS (all but ``res_data[40]`` within 92 ps), and hold on
  inputs (``scan_in[64]`` -68 ps, ``l2_rsp_id`` -51 ps, ``l2_rsp_valid`` -40 ps, ``fp_valid``,
  ``l2_rsp_data`` and ``fp_data`` within 25 ps).
* Structure, crossings and the gate-level bench runs pass now: the constant response bits are
  listed, the synchronizers' stages are paired on the chains, and the slice assertions hold from
  the first reset. Their three pending rows are removed.
* Bench, coverage, mutants, equivalence, RTL comparison, grid, macros, power, constraints and
  exceptions pass.
* The grid's M9 straps do not stand where the sources said: pdngen put VSS first, so the VDD
  straps are centred 3.2 um east of each bump column (x = 35.7 um and every 50 um on) and the
  VSS straps 4.8 um west (27.7 um), where the configuration had 28.5 and 36.5 um. Both lie under
  the bump's 16 um pad. The sources now name the straps' centres (``signoff/bharal_tlb.toml``),
  and the ir check alone on the same layout (top-ir-4, ``--only ir``) read:

.. code-block:: text

   fail drop/VDD: 7.7193 % (at most 1.8), 54 mV at u_slice1 (132.534, 181.545)
   fail drop/VSS: 13.409 % (at most 1.8), 93.9 mV at u_slice7 (132.534, 763.161)

  Static drop is four to seven times the top's budget. The worst points lie inside the slices,
  whose own grid dropped 0.27% from ideal supplies on its M6 pins (slice-signoff-3), so the drop
  is in the top's path from the M9 straps to the slices' M6 pins. It needs a denser M8 and M9
  mesh or wider straps over the slices, and a new top layout; not done in this pass.

Own checks on the same layouts
------------------------------

.. code-block:: text

   ok   cell-mix tlb_slice slvt-area: 14.1% ...  slvt-cells: 18.1% ...  hold: 2195 hold cells, 3.62% of standard-cell area
   ok   cell-mix bharal_tlb slvt-area: 10.6% ...  slvt-cells: 14.9% ...
   FAIL cell-mix bharal_tlb hold: 3932 hold cells, 399.8 um2, 11.17% of standard-cell area, limit 8%
   ok   utilization tlb_slice: 55.0% (cells 4517.1 um2, macros 7174.0 um2, core 21252.1 um2), limit 64%
   ok   utilization bharal_tlb: 83.4% (cells 3963.5 um2, macros 173400.0 um2, core 212617.3 um2), limit 90%
   SCAN SHIFT PASS: 8 chains, 5528 bits              (make scan-shift-slice, final slice netlist)
   SCAN SHIFT PASS: 68 chains, 85000 bits            (make scan-shift-top, both final netlists)
   BIST GATE PASS: 3 runs on the netlists            (bist, bist_fault, bist_trst on both final netlists)

The top's hold cells are 3,844 HB4xp67 delay cells of 3,932: 3,010 from the repair stage and
928 from the repair on global-route parasitics. They hold the scan and port paths of a tree whose
insertion is 704 ps (the slice's 201.5 ps plus the trunk up the column).

Flat timing of the unit (check-flat-4)
--------------------------------------

``make check-flat`` on the netlists and SPEFs of top-signoff-4 and slice-signoff-3 (every mode, SS
and FF). Two faults of the check itself came first and are fixed: the sign-off command's SPEFs now
use the divider ``|`` (names keep their hierarchy as a literal ``/``), which the SPEF join refused,
and the clock trees' dummy loads (``clkload*``, 2,300 outputs on no net) were counted as drivers
without parasitics, because sta gives an unconnected pin's net as ``NULL``. ``make checks-bad``
was not run again after these changes.

.. code-block:: text

   FAIL flat slow func: setup wns -1463.5 ps tns -19292.4 ps
   FAIL flat slow func: hold wns -53.2 ps tns -344.0 ps
   FAIL flat slow jtag: setup wns -1463.5 ps tns -31811.3 ps
   ok   flat slow shift: setup wns 442.5 ps tns 0.0 ps
   FAIL flat slow shift: hold wns -23.2 ps tns -186.3 ps
   FAIL flat fast func: setup wns -846.3 ps tns -846.3 ps
   FAIL flat fast func: hold wns -24.8 ps tns -833.3 ps

(bist reads as func, capture as shift.) Besides ``res_data[40]``, flat timing finds setup misses
that the top's run on the slice's views did not show: ``u_broadcast/bc_vol[0]`` to
``u_slice0/u_fill/header_code[0][0]`` -246.2 ps, where ``place11502/Y`` (BUFx2, 78 fF, 492 ps of
slew) drives a wire of 684.5 ps to the slice, and ``scan_out[6]`` from slice 0 -201.7 ps. Hold
misses come from the scan inputs into the slices (``scan_in[4]`` -53.2 ps into slice 0). Both
setup cases are nets that the reroute stage's global route sent round the column; the next top
pass should repair slew and timing after that route, or keep the first global route's guides.

Router repair run (trial, not kept)
-----------------------------------

A stage that ran the router again on the routed top (``detailed_route`` on ``droute.odb``, eight
passes) kept the existing wires: its first pass reported 45 markers at 10% of the die and 1,124
at its end, after 26 minutes on 10 threads, and its second pass was no faster. It was stopped to
leave time for sign-off, and the stage was not kept. The next top pass should give the first
detailed route more passes instead.
