Top routing: the router's own DRC, and more passes in the first session (top-route-14)
======================================================================================

top-route-13c's eco stage left 10 markers after its first route's four passes, and its second
round, in a session of its own, began again at 742 markers. This record gives what the
detailed router's own DRC (``drt::check_drc``) reads on the databases of top-route-8, -13c and
their droute stage, a first pass of a new session on top-route-13c's round-1 database, the change
that followed (1088486) and the run with it (top-route-14). The run is top-route-13c's clone and
build folder: the stages up to droute read "up to date" (top-route-12's droute database, 2
markers), and the eco stage onward ran anew on 14 threads.

The router's own DRC on three databases (check-drc-14)
------------------------------------------------------

``drt::check_drc -output_file`` (OpenROAD's detailed-router checker, in a session of its own
that reads the database with the stage's setup, 3 threads; diagnostic runs, not a flow stage):

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
     - Shorts
     - Metal spacing
     - End-of-line (keep-out, spacing)
     - Time
   * - top-route-8 ``final.odb`` (sign-off's drc check passed on it, top-signoff-12)
     - 262
     - 0
     - 43
     - 184, 23
     - 287 s
   * - top-route-13c ``droute.odb`` (the router's report: 2 markers)
     - 302
     - 0
     - 44
     - not counted by type
     - 256 s
   * - top-route-13c ``eco.odb`` after round 1 (the router's report: 10 markers)
     - 308
     - 4
     - 45
     - 221, 28
     - 148 s (8 threads)
   * - top-route-14 ``eco.odb`` (the router's report: 0 markers)
     - 303
     - 0
     - 44
     - 221, 28
     - 377 s (2 threads, beside other runs)

On a layout that passed sign-off's drc check this checker reads some 260 markers, nearly all
end-of-line rules and metal spacing between signal nets, so its total is no pass mark for the
deck. Its shorts are: the round-1 database holds the two that the router reported
(``net12301`` with ``net12302`` on M7 over ``u_slice3`` at x = 128.51 um, three boxes, and
``l2_rsp_data[132]`` with VSS on M4 at x = 119.59 um), and the other three databases none.

A first pass in a new session
-----------------------------

On the round-1 database, in a session of its own with nothing taken (8 threads): ``detailed_route
-single_step_dr`` and ``drt::step_dr`` in the router's marker mode did nothing (0 s, 0 markers:
a new session knows no markers), and a step in the mode numbered 3 worked over the whole die
like a first pass, at 227 markers 70% through after 21 minutes; it was stopped there. A new
session's route therefore starts again over the whole die whatever the database holds, as
top-route-13b's and -13c's second rounds did (742 markers after their first pass).

More passes in the first session (1088486)
------------------------------------------

Each route of ``route_clean`` (the eco, hold_trim and hold_fix stages) now runs as many passes
as the level's ``DROUTE_END_ITER`` allows (7; the router stops once no marker is left), where it
ran four. Passes after the fourth, in the session that routed, work only round the markers left;
on top-route-13c the first four took 20, 21, 6 and 4.5 minutes and left 10. The droute stage
keeps its rounds of four (``eco_route_passes``), whose change would run its 94-minute route
again.

top-route-14
------------

The eco stage at 1088486 (from 07:58 UTC) repeated top-route-13c's repairs to the figure (561
SLVT swaps, 155 test-control cells to SLVT, 252 delay cells, 683 cells added, 1,366 nets routed
again and 2,831 beside them, ``u_arbiter/net10035`` to the column at 82.65 um) and its first four
passes (4,002, 508, 412, 10 markers). The fifth to seventh passes, in the same session, took 23 s,
8 s and 59 s and left 4, 2 and 0 markers: the stage ended at 09:00 UTC with no marker and no
later round. hold_swap followed (45 s: 1 ``tck`` driver to SLVT, inputs held 10.2 ps earlier, then
as constrained).

hold_trim (68 minutes) removed 736 of the top's hold cells (75.1 um2) with every flat session
keeping 10 ps through them (worst flat hold 5.3 ps at FF and 10.7 to 14.2 ps at SS, as before);
its route on 14 threads left 2,812, 309, 230, 1 and 0 markers. hold_fix found no register pin
under 3 ps of hold and routed nothing; final and gds followed. Every stage up to gds reads "up to
date" against 1088486 (a stage-by-stage comparison of the input hashes, slice included, with
the stage runner stopped before it runs anything).

Sign-off of top-route-14 (top-signoff-14)
-----------------------------------------

``signoff run signoff/bharal_tlb.toml -j 12 --record`` (signoff 1.6d, 10:01 to 11:04 UTC, the
eco stage of top-route-15 beside it from 10:39): SIGNOFF FAIL, 25 checks passed; failed slack,
clocks and electrical; ir open (its ``tool:`` row, 3.4814% and 3.4587%). DRC (3 of 3 items,
3,102 s), LVS, routing, the macros, power (490.4 mW, an estimate) and the rest passed; hold
+7.8 ps at FF, +14.2 ps at TT, +15.8 ps at SS in every mode. The own checks on the same layout:
cell-mix (cell-mix-14) 7.80% hold cells at the top (2,721 cells, 270.4 um2) and 3.61% in the
slice, SLVT 13.3% of area and 18.9% of cells at the top; utilization, both floorplan checks, the
bump map, scan shift at both levels, bist-gate (both final netlists) and xcheck passed.
check-flat was not run.

The misses, read from the reports and the databases (scripts in a diagnostic folder, not
committed):

- Setup -175.1 ps at SS (92 endpoints, 1.463 ns in all; -50.9 ps at TT), ``l2_req_ready``
  through ``u_arbiter/place10028`` (25.4 fF) and the hold cell ``u_arbiter/hold16065`` (295 ps)
  into ``u_arbiter/slot_valid_q[0]``. The net ``u_arbiter/net10026`` from place10028 (channel
  below ``u_slice1``) to hold16065 (channel above it) had 88.6 um of wire on M7 over the slice in
  the droute database and 337.5 um in the eco database: its new guides ran on M1 to M3 only, out
  to x = 4 um and round the slice.
- Slew up to 1.062 ns at SS on ``u_arbiter/_1481_/A`` and 36.4 fF on ``u_arbiter/hold16037/Y``
  against 23.04: hold16037, a hold cell of the eco stage, drives ``u_arbiter/net16035`` over
  ``u_slice2``, 328.3 um on M1 to M3 for a pin box 1.3 x 88 um.
- Slew 0.70 ns at TT on ``u_return_stage1/mreq_addr_out[57]/D``: hold_trim's removals left
  ``slice_mreq_addr[127]``, ``[128]`` and ``[132]`` (``u_slice3`` to ``u_return_stage1``) with
  guides round the column, 293 to 309 um of wire where the droute database had about 103 um.
  The incremental global route of the eco and hold_trim stages is the stock router's, which
  sends a net that crosses a slice round the column, as it did in top-trial-5; only the groute
  and reroute stages gave such nets corridors.
- Clock-pin slew at TT up to 104.5 ps against 60 on 30 ``u_tap`` pins: 21 ``status_shift_q``
  registers behind the resizer's wire buffers ``u_tap/wire12521``, ``wire12522`` and
  ``wire12523`` (BUFx16f), which stood 70 to 116 um from their registers (two in the channel under
  ``u_slice3`` for registers in the channel above it), and 9 falling-edge TAP registers behind
  ``u_tap/_0713_`` (INVx1) at 61.1 to 61.7 ps. These buffers come from the top's repair stage
  (the same in top-route-12 and -13); top-route-8's tree passed.

Changes for top-route-15 (4f01867)
----------------------------------

- After the incremental global route of the eco, hold_trim and hold_fix stages, nets that leave
  their pins' box by more than 20 um get the reroute stage's corridors
  (``straighten_incremental_detours``, ``flow/bharal_tlb/route_markers.tcl``), and a net left
  so is an error. On top-route-14's final database it found exactly the five nets above and left
  none; with the straightening stubbed out and one net's guide sent round the column, it failed
  as it must (diagnostic run).
- In the eco stage, a clock leaf behind a buffer that is not the tree builder's moves its buffer
  to its registers' mean where that at least halves the distance to the farthest one, and an
  inverter of strength 1 or 2 that drives more than 4 clock pins takes strength 3 of its flavour
  (``mend_other_clock_leaves``, ``flow/bharal_tlb/eco.tcl``). On top-route-14's final database
  it moved the five wire buffers of ``u_tap``'s status and TAP leaves and sized ``u_tap/_0713_``;
  ``u_tap/wire12519`` (registers on both sides of ``u_slice3``, 50.5 ps at most) stays.
- A cell whose size, not only its Vt, changed in the eco stage has its nets routed again.

top-route-15 (the eco stage at 4f01867 on the same droute database) began at 10:39 UTC. Its eco
stage moved the five buffers and sized the inverter as above, and after its incremental route
gave 9 nets corridors (``u_arbiter/net10026``, ``u_arbiter/net16035``, three nets to
``u_slice3``'s ``mreq_addr`` pins and four ``tck`` leaf nets to the moved buffers), leaving none. Its route's passes left 4,078, 544,
444, 17, 4, 2 and 0 markers; the fifth pass held one worker for 22.8 minutes (23 minutes of CPU
in all, the process at 21.3 GB at its peak), the others took minutes, and the stage ended with
no marker at 12:10 UTC. hold_swap (68 s) then read -84.2 ps of setup and +5.0 ps of hold in its
own session.

The port registers' delay cells
-------------------------------

Diagnostic timing of top-route-14's final database (OpenROAD's timer with sign-off's extracted
wires, the SDC in functional mode, one corner a session; not a sign-off run) over the 256
``u_broadcast/response_data_q`` D pins: the eco stage had put an HB2xp67 ahead of 243 of them,
each behind the two HB4xp67 of the repair stage on the ``l2_rsp_data`` inputs. It adds about
74 ps at SS and 27 ps at FF. 59 of those pins missed setup at SS (down to -51.8 ps here, -50.0 ps
in sign-off); with the cell charged its 74 ps, 119 of the 243 cells would not have gone in, and
20 of those pins would then miss hold at FF by up to 3.4 ps. The eco stage (and hold_fix) had
charged each cell 30 ps. On top-route-15's eco database the same timing read -75.3 ps at SS on
``u_broadcast/response_data_q[152]`` (``l2_rsp_data[152]`` through both HB4xp67, a BUFx4 and
the eco's HB2xp67).

top-route-15 after the eco stage
--------------------------------

hold_trim removed 712 hold cells (72.6 um2; worst flat hold 5.0 ps at FF and 10.7 to 13.9 ps at
SS in every mode, 10.2 ps at least through the removed cells); its incremental route sent no net
round the column, and its route left 2,594, 319, 243, 2 and 0 markers. hold_fix found no register
pin under 3 ps of hold and routed nothing; final and gds followed at 13:38 UTC. cell-mix-15: top
hold cells 7.86% (2,745 cells, 272.8 um2), SLVT 13.3% of area and 18.9% of cells; slice as before.

Sign-off of top-route-15 (top-signoff-15)
-----------------------------------------

``signoff run signoff/bharal_tlb.toml -j 14 --record`` (signoff 1.6d, 13:39 to 14:27 UTC):
SIGNOFF FAIL, 27 checks passed; failed slack; ir open (its ``tool:`` row, 3.4814% on VDD and
3.4587% on VSS, unchanged). Electrical, clocks (clock-pin slew 50.3 ps at TT at most, port skew
66.4 ps), DRC (3 of 3 items, 2,434 s), LVS, routing, the macros and the rest passed. Setup
-52.0 ps at SS in the func, bist and jtag modes (98 endpoints, 1.326 ns in all), worst from
``l2_rsp_data[148]`` into ``u_broadcast/response_data_q[148]``, then ``[150]``, ``[144]``,
``[169]``, ``[139]``: the port paths that the eco's HB2xp67 cells took under zero, which 03ea666
changes; setup +100.8 ps at TT and +176.5 ps at FF; hold +13.5 ps at SS, +12.4 ps at TT and
+5.1 ps at FF; 490.4 mW (an estimate). Own checks on the layout: cell-mix-15 7.86% hold cells,
utilization, the top's floorplan, the bump map, scan shift at the top, bist-gate on both final
netlists and xcheck passed; scan shift of the slice (unchanged) was not run. The layout picture
is ``runs/top-route-15.png``.

check-flat-15 (``make check-flat`` on top-signoff-15's layout and extracted wires, with the
slice's of slice-signoff-7): FAIL, 3 of 10 sessions. Setup at SS -40.6 ps in func and bist (TNS
-754.2 ps) and in jtag (-3,422.5 ps), worst on the same ``l2_rsp_data`` paths into
``u_broadcast/response_data_q``; in jtag mode also the test control register's scan-enable tree
into the slices, from ``u_tap/test_ctrl_q[1]`` (falling ``tck``) through ten top buffers and
five in ``u_slice3`` to ``u_slice3/u_lookup/bank_low[17]/SE``, -36.1 ps against its 943 ps bound
(``u_slice7`` -25.1 ps), a path that the slice views do not show. Hold passes in all ten (+9.3 ps
at SS, +4.8 ps at FF); setup at FF +177.5 ps; shift and capture pass.

Left open by this record
------------------------

- Setup on the ``l2_rsp_data`` port paths: 03ea666 is not yet built to GDS or signed off.
- The IR ``tool:`` row.
- Flat setup in jtag mode on the test control register's scan-enable tree into the slices
  (-36.1 ps, check-flat-15), besides the port paths.
- A pass of the router that holds one worker for 20 minutes or more (top-route-15's fifth).
- The droute stage's DRT-1231 restarts within one session, CUGR overflow, GRT-0304 and RSZ-0074,
  and the slices' pins under the top's strap pairs.

