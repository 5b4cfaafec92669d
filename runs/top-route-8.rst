Top on the slice of slice-route-8 (top-route-8, with trials 8a, 8b and 9)
==========================================================================

The top was built again on the views and GDS of slice-route-8, the slice that slice-signoff-7
signed off, so that its routing follows the slice's final abstract (the macros failure of
top-signoff-7). The flow took four changes against top-route-6, each from a finding of
top-signoff-7 or of ``make ir-spread``:

- the clock stage of 1fd55de (leaves split over 40 um and leaf buffers moved among their sinks),
  for the ``tck`` slew of 103.3 ps;
- the core clock's inputs held 30 ps earlier during both hold repairs
  (``flow/bharal_tlb/input_hold.tcl``), for the reference register that a two-corner session
  picks 21.2 ps later than sign-off (``scan_in[3]`` at -21.6 ps);
- delay buffers ahead of early port registers (``flow/bharal_tlb/port_registers.tcl``), for
  ``u_bus_stage3/bc_vol_out[2]`` at 69.8 ps before the mean;
- the top row of each channel given a VSS strap via, by one of two cures (trials 8a and 8b).

Each run was ``make route-top -o abstract-slice -o abstract-slice-placed -o route-slice
-o place-slice -o floorplan-slice -o synth-slice`` in a separate work tree on the slice build of
slice-route-8.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Global placement (SS, FF)
     - CUGR overflow
     - Outcome
   * - top-route-8a
     - 6da8eef: top row of each channel cut, grid halo 1 um, port registers delayed in the repair
       stage (5 registers)
     - setup +0.7 ps, hold +11.5 ps
     - 124
     - the global-route stage stopped with a segmentation fault in ``repair_timing -setup``
       (``Resizer::stitchTrees`` under ``UnbufferMove``)
   * - top-route-8b
     - 6da8eef with a grid halo of 0.5 um, no row cut; 263 port registers delayed in the repair
       stage
     - setup -3.8 ps, hold +11.4 ps
     - 39
     - repair on global routes passed the point where top-route-7 stopped (RSZ-0074); stopped by
       hand, because the repair stage's delays rested on the placement's clock estimate
   * - top-route-9
     - 68e480b with a grid halo of 1 um
     - setup -3.8 ps, hold +11.4 ps
     - 63 (69 in the second route)
     - stopped by hand at detailed routing; it told the halo apart and was not needed further

The repair stage's estimate of the clock wires put ``u_bus_stage3/bc_vol_out[2]`` 79.0 ps after
a mean of 828.6 ps at SS (top-route-8a), where sign-off had read the same register of
top-route-6 69.8 ps before a mean of 772.2 ps. On the global route's parasitics the same register
read 47.8 ps before a mean of 797.3 ps, so the delays moved to the global-route stage (50769ae).
There, database edits left the global route's parasitics inconsistent (EST-0104), and the
resizer's ``insert_buffer`` stopped in ``Opendp::pointOffMacro`` until the detailed placer had
been set up in the session (68e480b).

Every run with the clock stage of 1fd55de (top-route-7, 8a, 8b, 8 and 9) logs GRT-0304 during
the repairs on global routes ("fail to restore routing segments from guides", 70 to 123 lines,
on arbiter nets, a clock leaf and the ``rst_n`` buffers), and top-route-6, without that stage,
logs none. The repair then reads ``u_slice7/rst_n`` at -864 ps, a figure of the broken estimate:
the next stage's fresh route reads the unit's worst setup at -193 ps on ``u_slice7/bc_data``
(-181 ps on top-route-6 at the same stage). The grid halo does not cause it: top-route-9, at 1 um,
logs the same lines. top-route-7's RSZ-0074 was the same fault. Its cause is not found.

top-route-8
-----------

The flow of 68e480b: grid halo 0.5 um, no row cut, 14 threads.

.. code-block:: text

   gplace:  flow: setup wns -3.8 ps, tns -3.8 ps, hold wns 11.4 ps
   cts:     flow: 37 clock leaf nets over 40 um split, 39 leaf buffers added, 31 moved among their sinks
   scan:    flow: 4 chains of 1218 to 1218 flops, 1 lockup latches
   groute:  Total wire overflow: 50
            flow: port register u_bus_stage3/bc_vol_out[2] clocked 47.8 ps before the mean, 1 delay buffers
   repair:  2,528 hold buffers (2,375 endpoints); groute: 447 more (453 endpoints)
   reroute: Total wire overflow: 89; worst slack max -193.34, min -6.15 (global-route estimate)
   droute:  markers after each pass 7970 722 194 47 0

Stage times (s): gplace 160, cts 166, repair 76, groute 926, reroute 52, droute 2,411.

Detailed routing ended clean after five passes in 40 minutes on 14 threads.

The ECO stage (``flow/bharal_tlb/eco.tcl`` of 68e480b) timed the routed top at +1.2 ps of setup
and -6.4 ps of hold (both corners, functional mode, extracted wires), swapped 8 cells to SLVT for
setup and 155 of the test control register's fan-out, split one more clock leaf and moved 11 leaf
buffers, put one more delay buffer ahead of ``u_bus_stage3/bc_vol_out[2]`` (55.5 ps early
against a mean of 764.0 ps), and added 113 hold cells (RSZ-0064: the repair stopped at -20.2 ps
in its own view, with the inputs held 30 ps earlier). It routed 229 nets again with 1,934 nets of
the cells beside them: 2,414, 454, 408, 3, 2, 2 and 0 markers after seven passes, about 28
minutes. Unlike the ECO run of top-route-6, it converged.

top-signoff-8
-------------

``signoff run signoff/bharal_tlb.toml -j 14 --record`` on top-route-8 after that ECO:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, parasitics, electrical, corners,
         crossings, lvs, rtl, power, bench, coverage, routing, gatesim, mutants, drc, levels, goals
   FAIL  macros: fail pending/*: nothing fails under the pending row bharal_tlb:macros: remove the row
   OPEN  slack: hold/func/SS -5.4 ps, l2_rsp_data[226] to u_broadcast/response_data_q[226]; 22 of 12713
         hold/func/TT -7.0 ps, l2_rsp_data[177] to u_broadcast/response_data_q[177]; 29 of 12713
         hold/func/FF -8.2 ps, l2_rsp_data[129] to u_broadcast/response_data_q[129]; 31 of 12713
   OPEN  clocks: slew/func/TT 66.955 ps (at most 60), u_tap/tdo$_DFF_NN0_/CLK; 9 of 5013 pins over
   OPEN  ir: drop/VDD 3.4813 %, drop/VSS 3.4591 % (at most 1.8), at the slices' centres
   figures: setup_slack_ns=0.025801 hold_slack_ns=-0.008225 power_mw=490.53 cell_area_um2=3494.2

The slice's final abstract is in the layout, and the macros check passes but for the pending row
that named the old one. Port-register skew now passes (it was 69.8 ps on
``bc_vol_out[2]``). The ``tck`` slew fell from 103.3 ps on 102 pins to 67.0 ps on nine: the
TAP's nine negative-edge registers, which one INVx1 (RVT) clocks at (78.5, 27.8) um. The hold
misses left are all l2_rsp_data inputs into ``u_broadcast/response_data_q``, whose setup slack
at SS is 145.9 ps: at FF sign-off's reference register for the inputs,
``u_arbiter/g_buffer[1].u_buffer/g_entry[2].id_q[1]``, is clocked at 423.8 ps on the path, and
those registers at 489 ps. Setup is +25.8 ps at SS.

``make ir-spread`` on this run reads 1.190% on VDD and 1.305% on VSS, within 1.8%: with the core
grid stopped 0.5 um from the slices, the top row of each channel has its VSS strap via, and the
20.0 mV of top-route-6 at that row is gone (worst VSS node now at ``clock_slice_2``, 9.14 mV).
``make scan-shift-top`` (68 chains, 85,000 bits) and ``make bist-gate`` (bist, bist_fault,
bist_trst) pass on this run's netlists.

ECO with delay cells, hold_swap, top-signoff-9
----------------------------------------------

The ECO stage of aa1ee4f puts a delay cell ahead of each register pin that the hold repair
leaves under zero slack. Run again from ``droute.odb`` (FLOW_THREADS=14), it made the same edits
as before and then put 41 and 6 ``HB2xp67`` cells in two rounds (-0.98 ps left in its view), and
routed 317 nets with 2,384 beside them: 2,502, 463, 410, 6, 5, 5 and 0 markers after seven
passes. The hold_swap stage (2b2e1d8) found the inputs' reference register of the two-corner
session 24.7 ps later than sign-off's at SS and 17.0 ps later at FF, slowed 5 cells by one flavor
for hold, and swapped the INVx1 that clocks the TAP's nine negative-edge registers to SLVT (104.7
ps of slew at SS on ``u_tap/bist_request``).

``signoff run signoff/bharal_tlb.toml -j 14 --record`` on that layout (top-signoff-9):

.. code-block:: text

   OPEN  slack: hold/func/FF -7.949 ps, u_arbiter/g_buffer[5].u_buffer/g_entry[1].addr_q[23]$_DFF_P_/QN
         to u_arbiter/g_buffer[5].u_buffer/g_entry[3].addr_q[0]$_DFF_P_/SI; 1 of 12713 endpoints miss
         (the same in bist, shift, capture and jtag; SS and TT meet)
   FAIL  clocks: fail pending/*: nothing fails under the pending row bharal_tlb:clocks: remove the row
   OPEN  ir: drop/VDD 3.4814 %, drop/VSS 3.4591 % (at most 1.8), at the slices' centres
   PASS  every other check, macros, routing, DRC (432 of 2,160 windows) and LVS among them
   SIGNOFF FAIL bharal_tlb (not signed off): 26 passed; failed: clocks; open: ir, slack
   figures: setup_slack_ns=0.008161 hold_slack_ns=-0.007949 power_mw=490.537 cell_area_um2=3497.6

The clocks check fails only on its pending row, which named misses that are gone (removed).
Setup, the ``tck`` slew, port-register skew and the input hold at every corner now meet. Setup at
SS fell from +25.8 ps to +8.2 ps on ``l2_rsp_data`` into ``u_broadcast/response_data_q``: the
ECO's ``HB2xp67`` cells there cost about 137 ps at SS, where the ECO allowed 30 ps for one cell. The one
miss left is a scan path with no cell between its two registers, so hold_swap had nothing to
slow; the capture register sits on a clock leaf that the ECO moved among its sinks, whose wire the
ECO's hold repair saw only as an estimate. The hold_fix stage (c1d645b) puts an ``HB2xp67`` cell
ahead of that pin and routes its nets and 34 nets beside it again.

hold_fix, top-signoff-10
------------------------

The hold_fix stage of c1d645b (FLOW_THREADS=8) found the same endpoint under 3 ps of hold, put
``HB2xp67`` cell ``hold_fix_0`` ahead of ``u_arbiter/g_buffer[5].u_buffer/g_entry[3].addr_q[0]``
SI, and routed its 2 nets and 34 nets of the cells beside it again. The detailed router worked
over the whole die for it: 327, 297, 297 and 0 markers after four passes, 62 minutes (3,741 s)
with sign-off and CI running beside it, where the ECO's 2,700 nets had taken 43 minutes. Its
session read +4.7 ps of hold afterwards, with the new nets' parasitics estimated.

``signoff run signoff/bharal_tlb.toml -j 14 --record`` on that layout, with the pending row for
slack removed (top-signoff-10; a first start with the row still listed failed slack on the row
alone and was stopped):

.. code-block:: text

   PASS  slack: 90 of 90 items; setup +8.17 ps at SS, hold +29.7 ps at SS, +17.5 ps at TT,
         +4.82 ps at FF (u_arbiter/g_buffer[5].u_buffer/g_entry[3].addr_q[29] SI), every mode
   PASS  clocks 55 of 55, routing, drc (432 of 2,160 windows), lvs, macros, electrical, and the rest
   OPEN  ir: drop/VDD 3.4814 %, drop/VSS 3.4591 % (at most 1.8), at the slices' centres (tool: row)
   SIGNOFF OPEN bharal_tlb (not signed off): 28 passed; open: ir
   figures: setup_slack_ns=0.00817 hold_slack_ns=0.00482 power_mw=490.538 cell_area_um2=3497.67

Every check passes but sign-off's IR drop, the ``tool:`` row. ``make ir-spread`` on this run
reads 1.189% on VDD and 1.305% on VSS. ``make scan-shift-top`` (68 chains, 85,000 bits) and
``make bist-gate`` (bist, bist_fault, bist_trst) pass on its netlists. check-flat-9, on the
layout before hold_fix, passed 7 of 10 sessions: setup meets in every mode, and the three fast
functional sessions miss hold by 7.9 ps on the scan path that hold_fix then delayed.

``make views`` on this layout and ``make views-check`` against top-signoff-10 (views-top-10):
PASS, the views' slack within 0.2 ps of sign-off's in every mode (func SS setup 7.9 ps in the
views, 8.2 ps at sign-off; FF hold 4.8 ps in both). The slice's views of slice-route-8 passed the
same check against slice-signoff-7 within 1.1 ps (views-slice-8).

``make check-flat`` on the final layouts of top-route-8 and slice-route-8 (check-flat-10):
PASS, 10 sessions without negative slack. Setup +11.9 ps (SS) and +177.0 ps (FF) in func, bist
and jtag; hold +3.7 ps (SS) and +2.6 ps (FF) there, +22.0 ps and +8.3 ps in shift and capture.

Checks on the layout of top-signoff-10
--------------------------------------

``make check-cell-mix`` on the final databases of slice-route-8 and top-route-8 (cell-mix-11):
the slice passes (SLVT 15.1% of area and 18.7% of cells, hold cells 3.63% of area); the top
passes its SLVT shares (12.3% of area, 17.5% of cells) and fails the hold-cell share:

.. code-block:: text

   FAIL cell-mix bharal_tlb hold: 3068 hold cells, 313.0 um2, 8.95% of standard-cell area, limit 8%
        HB4xp67_ASAP7_75t_R 2732, BUFx4_ASAP7_75t_SL 327, HB4xp67_ASAP7_75t_SL 5, BUFx2_ASAP7_75t_R 3,
        BUFx4_ASAP7_75t_L 1

``make check-utilization``: 55.3% (slice) and 85.1% (top), within 64% and 90%.

A census of the top's hold cells by the start of their chain (a script read out of the database,
not committed) put 547 behind ``l2_rsp_data`` inputs, 523 behind ``fp_data`` inputs, 61 behind
``scan_in`` and about 60 behind the other inputs; the rest lie on paths between registers and
into the slices. Sign-off-style sessions of one corner each on top-signoff-10's layout and
parasitics (the sign-off session's libraries and SDC, read by a script of the same kind) read the
inputs' hold slack behind those cells:

.. code-block:: text

   inputs        count   FF least / mean (ps)   SS least / mean (ps)
   l2_rsp_data     256      13.7 /  22.3           35.0 /  59.9
   fp_data         512      23.9 /  66.6           73.4 / 173.6
   scan_in          68      23.2 /  70.9           48.2 / 153.7
   axil_wdata       32      11.0 /  25.0           55.8 /  80.5

The ``fp_data`` and ``scan_in`` inputs carry far more delay than sign-off needs: the repair
stages hold the inputs 30 ps earlier than constrained against the two-corner session's reference
register, and a chain of whole ``HB4xp67`` cells (about 35 ps each at FF) rounds up. The
``l2_rsp_data`` registers, ``u_broadcast/response_data_q``, are clocked 58 ps after the inputs'
reference at FF (482.0 ps against 423.7 ps with the early and late derates), so their cells are
needed.

``make checks-bad`` (checks-bad-11): PASS, all 8 cases failed as intended, on the current
checks.

``signoff run signoff/bharal_tlb.toml --only ir`` with signoff 1.6d (ir-retry-1, the ``tool:``
row tried again): the same 3.4814% on VDD at ``u_slice3`` and 3.4591% on VSS at ``u_slice2``,
each read at the slice's centre. The row stays.

Threads (threads-1)
-------------------

The slice of slice-route-8, built on 6 threads, was run again on 14 in a separate work tree from
its saved stages: global placement gave the same placement (every instance's name, place,
orientation and cell), the groute stage with its repairs the same instances and route guides,
and detailed routing the same markers after its first two passes (15,247 and 2,517; the run was
stopped there). The count is not part of a stage's hash.

Clean checkouts (release-try-1 and -2)
--------------------------------------

A clean checkout of 6d112b8 began ``make signoff`` at 14 threads and was stopped in the slice's
detailed routing once the hold_trim stage was taken out. A clean checkout of 7cc43b8 began it
again at 14 threads (release-try-2): its slice databases from synthesis to the stitch stage are
byte for byte those of slice-route-8 (the netlist differs only in the source paths of its
attributes), its repair database holds the same cells, places and nets but differs in 32 bytes
(the order of objects inside the database), and its groute stage's repairs then chose other cells
(``place5161`` BUFx3 in SLVT where slice-route-8 has LVT, and 6,924 lines of a dump of cells and
guides differ); its detailed routing read 15,140 markers after the first pass against 15,247.
It was stopped, and each stage was set to the thread count of the recorded run
(``mk/flow.mk``: the slice on 6, its detailed routing on 14, the top on 14, and its hold_fix,
final and gds stages on 8). A third clean checkout, of 75419db, began ``make signoff`` so
(release-try-3, the release run of 1.0): its repair database again differs from
slice-route-8's, in 27 bytes, and its groute database in size.

The repair stage was then run twice more from slice-route-8's stitch database in one work tree
(repair-order-1): two runs on 6 threads differ from each other in 23 bytes and two runs on one
thread in 22 (for release-try-2's repair database a dump of every instance, place, cell and net
matched slice-route-8's; the runs of repair-order-1 were compared by bytes only). The stage's database is not repeatable from run to run, so a rebuild
gives a layout of its own, which sign-off judges afresh; the recorded runs cannot be repeated
bit for bit.

hold_trim, top-signoff-11
-------------------------

The hold_trim stage of 6d112b8 ran between hold_swap and hold_fix on top-route-8's database
(FLOW_THREADS=14, in a separate work tree, the databases then moved into the main tree). A
first trial took the cells of each chain of hold cells joined output to input: it removed 704
cells, and a sign-off-style session of one corner read ``u_slice3/scan_in[3]`` at -2.7 ps,
``u_slice3/fp_data[7]`` at -1.3 ps and ``fp_data[47]`` at -0.8 ps at FF, because the two cells on
each of those inputs had another buffer between them and each was given the input's whole
budget. In the same trial ``remove_buffers`` kept all 704 cells, and the hold_fix session, which
then ran on that layout, aborted in ``get_property`` on a path (an edge index out of range in
OpenSTA) while slice input pins stood under its margin. The stage now groups the cells by the
input that starts their worst paths, and hold_fix takes only register data pins (the slices'
inputs among them).

.. code-block:: text

   hold_trim: flow: 2138 hold cells, 1423 of them on the paths of 837 core clock inputs;
              693 cells of 413 inputs can go
              flow: 693 hold cells removed (70.7 um2); 679 nets to route again
              droute markers after each pass 323 296 296 0 (39 minutes)
   hold_fix:  flow: 4 delay cells ahead of register pins (u_arbiter/.../g_entry[3].addr_q[0] SI,
              u_slice2/scan_in[2], u_slice3/fp_data[31], u_slice2/fp_data[19]); worst slack min 3.25
              droute markers after each pass 267 232 232 0 (34 minutes)

The two-corner sessions of both stages read a worst setup slack of -18.4 ps before and after
their edits, with the inputs held 24.7 ps earlier; sign-off reads +6.3 ps. That session's setup
figure is not used by either stage.

``signoff run signoff/bharal_tlb.toml -j 14 --record`` (top-signoff-11):

.. code-block:: text

   PASS  slack: 90 of 90 items; setup +6.31 ps at SS (l2_rsp_data[165] to
         u_broadcast/response_data_q[165]), hold +28.0 ps at SS (fp_valid[1] to u_slice1),
         +17.6 ps at TT, +4.70 ps at FF (a scan path into u_arbiter/g_buffer[5]...g_entry[3]), every mode
   PASS  clocks 55 of 55 (clock-pin slew 53.8 ps, port-register skew 41.0 ps), routing, drc
         (432 of 2,160 windows), lvs, macros, electrical, gatesim, mutants and the rest
   OPEN  ir: drop/VDD 3.4813 %, drop/VSS 3.4591 % (at most 1.8), at the slices' centres (tool: row)
   SIGNOFF OPEN bharal_tlb (not signed off): 28 passed; open: ir
   figures: setup_slack_ns=0.006309 hold_slack_ns=0.004697 power_mw=490.341 cell_area_um2=3427.16

Setup fell from +8.2 to +6.3 ps at SS on the ``l2_rsp_data`` registers, none of whose cells the
stage removed: the detailed router worked over the whole die in both stages. On this layout
``make check-cell-mix`` (cell-mix-12) passes at both levels: the top's hold cells are 2,375,
242.3 um2, 7.07% of its cell area (8.95% before), SLVT 11.7% of area and 16.8% of cells.
``make scan-shift-top`` (68 chains, 85,000 bits) and ``make bist-gate`` (bist, bist_fault,
bist_trst) pass on its netlists (gatesim-12). ``make ir-bist-top`` on it (ir-bist-top-12):
the functional load is the heavier, 490.3 mW against 490.0 mW, and sign-off's model reads
3.481% and 3.459% at both loads (the ``tool:`` row).

``make check-flat`` on this layout and slice-route-8 (check-flat-12) fails hold where
check-flat-10 had passed:

.. code-block:: text

   ok   flat slow func: setup wns 11.9 ps          FAIL flat slow func: hold wns -14.9 ps tns -28.5 ps
   ok   flat slow shift, capture: hold wns 1.1 ps  FAIL flat slow bist, jtag: hold wns -14.9 ps
   ok   flat fast func: setup wns 178.8 ps         FAIL flat fast func: hold wns -10.9 ps tns -551.5 ps

The misses are inputs into the slices: ``scan_in[6]`` into ``u_slice0/u_lookup/hit_state[215]``
SI at SS, ``fp_valid[1]`` into ``u_slice1/u_control/fp_ready`` (-7.3 ps at SS), ``fp_data``
inputs into ``u_slice2`` and ``u_slice3`` ``u_front/in_footprint`` at FF. The flat session takes
the inputs' reference from the mean of every register, the slices' own included: at SS it is
``u_slice4/u_lookup/bank_tail[18]``, clocked at 696.5 ps (early), where the top's sign-off
reference stands near 764 ps; and the capture registers inside a slice carry the late derate on
the slice's own tree (``u_slice0/u_lookup/hit_state[215]`` at 858.6 ps from a slice pin at
526.3 ps), which the slice's timing view leaves out. The hold cells that hold_trim judged
surplus against the top's sign-off were what the flat check needed, so the stage was taken out
of the flow again: the final top is the layout of top-signoff-10 (hold_fix of c1d645b), whose
hold cells stay at 8.95% against the plan's 8%. A trim that keeps the flat check's margins would
have to time the inputs flat, with the slices' netlists and parasitics, in the stage; that is
not written. The sign-off records of top-signoff-11 stand in this record only: ``runs/signoff.csv``
keeps top-signoff-10's figures.

top-signoff-12 and the BIST load on the final layout
----------------------------------------------------

With the layout of top-signoff-10 back in the build, ``signoff run signoff/bharal_tlb.toml -j 10``
(top-signoff-12, not recorded) read the same figures: setup +8.17 ps at SS, hold +4.82 ps at
FF, power 490.538 mW, cell area 3,497.67 um2; SIGNOFF OPEN, 29 passed (the record check now
compares with top-signoff-10's row), open: ir (the ``tool:`` row).

``make ir-bist-top`` on it (ir-bist-top-13): the functional load is the heavier, 490.5 mW against
490.3 mW at the BIST load (the slices counted at their BIST power of slice-route-8); sign-off's
model reads 3.481% on VDD at both loads. ``make ir-spread`` at the BIST load
(``IR_SPREAD_RUN=build/signoff_bist_top IR_SPREAD_SLICE_RUN=build/signoff_bist_slice``,
ir-spread-bist-13): 1.190% on VDD and 1.305% on VSS, within 1.8%, the same worst nodes as at
the functional load.

Flat probe of the hold cells (flat-probe-1)
-------------------------------------------

``make check-flat FLAT_MODES=func FLAT_EDIT=<probe>`` on the final layouts of top-route-8 and
slice-route-8 (top-signoff-12's parasitics), with a probe, not committed, that read the worst
hold path through each of the top's 2,138 ``hold<N>`` cells in the flat sessions at SS and FF.
Grouping the cells by the startpoint of that path, each group keeping 10 ps of flat hold slack at
both corners, 833 cells could go (608 on paths from inputs, 225 on paths from registers), about
85 um2, which would leave the top's hold cells near 6.7% of its cell area; with 5 ps, 1,049. The
probe timed the functional mode only; the shift and capture sessions, whose worst flat hold was
+1.1 ps at SS on the trial layout, were not probed. A trim timed so, in the flat sessions of every
mode, is the next attempt at the 8%; it is not written.

release-try-3, the release run of 1.0 (in progress)
---------------------------------------------------

``make signoff`` in a clean clone of 75419db (``build/`` a link to an empty folder), started at
03:13 UTC. In the session that started it, it reached the top's eco stage and was stopped with
the session; its saved stages stand in its own build folder.

.. code-block:: text

   slice:  synth 49 s, gplace 205 s (setup wns +13.5 ps, hold +9.8 ps), cts 41 s, repair 175 s,
           groute 244 s, droute 4,979 s on 14 threads (markers 14,820, 2,455, 2,035, ..., 8, 8, 0),
           eco 46 s (8 cells to SLVT for setup, 2 slowed for hold; worst slack max +7.82,
           min +4.37 ps), abstract 105 s (mean register clock latency 292.5 ps)
   top:    gplace 141 s (setup wns +6.7 ps, hold +12.4 ps), cts 148 s (63 leaf nets split),
           repair 58 s, groute 280 s (CUGR overflow 139), reroute 47 s (overflow 247),
           droute 2,756 s (markers 9,712, 838, 349, 110, 96, 0)

Its slice differs from slice-route-8 from the repair stage on (repair-order-1). A sign-off run of
that slice outside ``make signoff`` (``signoff run signoff/tlb_slice.toml -j 6 --out``, in the
clone, release-slice-early) gave SIGNOFF PASS: setup +7.8 ps, hold +2.9 ps, 59.97 mW, IR 0.28%,
cell area 4,458.8 um2, clock slew 39.2 ps, port skew 44.3 ps. Its lock check was not applicable
there (the clone has no locked limits beside it), so that run is not the release's verdict. The
top's CUGR overflow is higher than top-route-8's (139 and 247 against 50 and 89), and detailed
routing still ended at zero markers.
