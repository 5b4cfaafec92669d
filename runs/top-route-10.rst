Top hold cells trimmed by flat timing (top-route-10)
===================================================

The top's hold cells were 8.95% of its cell area on top-route-8 against the plan's 8%
(cell-mix-11), and a trim timed against the top's sign-off references (6d112b8, top-signoff-11)
failed flat timing of the unit (check-flat-12). flat-probe-1 showed that the flat sessions
themselves leave about 800 cells surplus in the functional mode. This run is the third attempt at
the 8%: the ``hold_trim`` stage, now timed in the flat check's own sessions in all five modes at
SS and FF (``doc/flow.rst``, Top hold stages).

Run: ``make route-top -o abstract-slice -o abstract-slice-placed -o route-slice -o place-slice
-o floorplan-slice -o synth-slice`` in the main work tree, on the saved stages of top-route-8
through hold_swap (their stamps match) and the slice build of slice-route-8; hold_trim, hold_fix,
final and gds on 8 threads.

Development of the stage
------------------------

Sessions of the stage's script on the final layout of top-route-8 (sign-off's netlists and
parasitics of top-signoff-12, fast corner, functional mode), one thread each, before the stage
ran:

.. code-block:: text

   probe   3,068 hold cells; 993 with 10 ps to spare; 35 s after a load of about 2.5 minutes,
           4.3 GB
   greedy  reading the slack at each cell's output: 841 cells taken; timed afresh with them gone,
           u_sequencer/hold14819 read -2.8 ps (the cells after it in series had gone too, and the
           required times ahead of each change were not updated)
   greedy  reading the endpoints' slack: 504 cells taken; timed afresh, the least slack through
           them 10.0 ps and the worst hold unchanged (+2.6 ps)

The first form of the greedy round is not kept; the stage reads the endpoints.

The cell-mix check
------------------

The check counted only cells named ``hold<N>``; the eco stage's ``eco_hold_<N>`` and hold_fix's
``hold_fix_<N>`` delay cells were left out. It now counts those names and every HB delay cell.
On top-route-8's final database (cell-mix-13) that reads 3,116 cells, 316.5 um2, 9.05% (8.95%
before); the slice is unchanged at 3.63%. The failing case ``checks_cell_mix_hold`` now adds one
cell of each kind and expects 8,003 cells; run alone (``make check-cell-mix CHECK_DEV=1
CHECK_EDIT=tests/cases/checks_cell_mix_hold/edit.tcl``) both levels failed with 8,003 hold cells.

The stage on top-route-8's hold_swap database
---------------------------------------------

A first run stopped after its selection, at the removal: sta names a cell without the escapes
that the database keeps (``u_arbiter/g_buffer\[5\].u_buffer/hold14874``), and the lookup by
sta's name failed; a second stopped in its detailed route on DRT-1231 at
``u_broadcast/delay_q[3][42]`` D, whose cell the retry looked up the same way. Both lookups now
go through a table of the database's names without escapes. The third run gave:

.. code-block:: text

   flow: 3068 hold cells, 991 with 10.0 ps to spare in every session
   flow: fast bist, func, jtag let 508 cells go; fast capture, shift 928;
         slow bist, func, jtag 679; slow capture, shift 940
   flow: 508 cells go in every session
   verify, worst hold before and after / least through the gone cells (ps):
         fast func, bist, jtag   -7.9 / -7.9   10.0 (hold14136)
         fast shift, capture      8.2 /  8.2   10.4 (hold13940)
         slow func, bist, jtag    3.6 /  3.6   26.4 (hold13726)
         slow shift, capture     22.0 / 22.0   32.5 (hold15041)
   flow: 508 hold cells removed (51.8 um2)
   flow: 503 nets to route again
   droute: markers 475, 302, then DRT-1231 at u_broadcast/delay_q[3][42] D; that net's wires
           destroyed and the router run again: 773, 600, 595, 298, 298, 298, 298 (the top's
           DROUTE_END_ITER of 6), 9,031 s for the stage
   hold_trim_drc.rpt: 298 markers: 295 Metal Spacing on M1 and M2, nearly all between clock
           nets (clknet_0_u_arbiter/.../entry_clk, clock_region_2_y, u_control_port byte_clk)
           and the VDD or VSS rails; 2 shorts on M2 (arbiter_mreq_addr[176] with
           u_bus_stage2/net11125, two u_broadcast nets); 1 cut spacing

The worst hold of -7.9 ps at FF before and after is the scan path that hold_fix mends
(``u_arbiter/g_buffer[5]...g_entry[1].addr_q[23]`` into ``g_entry[3].addr_q[0]`` SI, on this
database before hold_fix); no removed cell lies on it. The selection took about 23 minutes (three
rounds of ten sessions, five side by side) and the first detailed route about 35 minutes a pass,
beside the release run's stages.

With 51.8 um2 gone the top's hold cells would be about 7.7% of its cell area before hold_fix
((316.5 - 51.8) / (3,497.7 - 51.8), by the check's count of top-route-8).

The stage's database is not clean: its second detailed route, after the DRT-1231 retry, held at
298 markers from its fourth pass to its last, where the first had reached 302 after two passes
and the trim of 6d112b8 had ended at 0 (323, 296, 296, 0). The markers lie on wires that the
trim did not touch (clock nets against the rails), so the router reworked the whole die again.
hold_fix then timed the result against the top's sign-off references and put two delay cells
ahead of the scan inputs ``u_arbiter/g_buffer[5].u_buffer/g_entry[3].addr_q[0]`` and
``addr_q[29]`` SI; its detailed route over the whole die was still running when the session
ended, and the run stopped there. Sign-off, flat timing and the cell-mix check did not run on
this layout, and the recorded final top stays top-route-8.

Next: keep the trim's route local (the wires of the cells beside each changed pin destroyed
ahead of the route, as hold_fix does, so that DRT-1231 does not send the router over the whole
die again), and route again while markers remain, before hold_fix; then sign-off, flat timing
and the cell-mix check on the result.
