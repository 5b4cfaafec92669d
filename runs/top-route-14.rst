Top routing: the router's own DRC, and more passes in the first session (top-route-14)
=====================================================================================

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
