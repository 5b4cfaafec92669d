Top routing rounds: the markers' own columns and a session per round (top-route-13)
====================================================================================

top-route-12's eco stage ended its second routing round with the same 12 markers as its first.
This record gives the two changes made for that (8486d3b and d745cc6), the run of the eco stage
with them, what the stage's last report and its written database say, the change that followed
(8d17dcb) and the run with it. The run is top-route-12's clone and build folder: the stages up to
droute read "up to date" (top-route-12's droute database, 2 markers), and the eco stage onward ran
anew; the top's stages ran on 14 threads, hold_trim on 8 in the first run and 14 in the second.

Changes
-------

- 8486d3b: between rounds, a signal net (not a clock net) in a marker on M7 over a slice moves
  its M7 run to a gcell column of its own: the nearest column clear of the straps' columns whose
  free M7 tracks exceed the nets that the guides put there over the run by at least three, joined
  to the old column by M6 guides in the channel rows where the net meets it
  (``reguide_marker_nets``, ``flow/bharal_tlb/route_markers.tcl``). The eco stage does the same
  for the droute stage's markers ahead of its own route. Seen to fail on a report that names an
  unknown net, on a line that it does not parse and on a missing report (by script on the droute
  database).
- d745cc6: between rounds, the signal nets of the cells within 1 um of each marker lose their
  wires as well as the markers' own nets: the router is deterministic, and a net routed again
  among the same wires takes the same path.

The eco stage at d745cc6
------------------------

The stage repeated top-route-12's to the figure up to its route: setup -82.07 ps and hold
-34.28 ps before its repairs (extracted, both corners), 561 cells swapped to SLVT, 155 cells of
the test control register to SLVT, 252 delay cells (hold +0.14 ps in its session), 683 cells
added, 1,366 nets routed again and 2,831 beside them. The droute stage's marker net
``u_arbiter/net10035`` moved its M7 run over ``u_slice3`` (320.91 to 411.54 um) from the column
at x = 82.08 um to 82.65 um, and it and 29 nets beside the two markers lost their wires.

.. list-table::
   :header-rows: 1

   * - Round
     - Ahead of it
     - Markers after each pass
   * - 1
     - the droute markers' nets as above
     - 4,002, 508, 412, 10
   * - 2
     - ``net12301`` and ``net12302`` (shorted on one M7 track at x = 128.528 um over
       ``u_slice3``) moved from the column at 128.25 um to 127.68 um; 5 marker nets and 341
       nets beside lost their wires
     - 511, 39, 16, 10
   * - 3
     - the two nets reported without an M7 guide over the marker; 346 nets lost their wires
     - 511, 39, 16, 10

Round 1 left 10 markers where top-route-12's left 12: the short of ``net12359`` with a clock net
on M7 over ``u_slice3`` and the M2 marker of ``clock_region_4_y`` are gone with the move of
``u_arbiter/net10035``. Rounds 2 and 3 reported the same 10 markers as round 1, box for box. The
database that the stage wrote (``eco.odb``) does not hold the shapes they name (read by script,
``odb.dbWireDecoder`` over every net):

- ``net12301`` runs on M7 at x = 128.080 um and ``net12302`` at 127.952 um, two tracks of their
  new column, and no net has an M7 wire at x = 128.4 to 128.7 um at y = 367 um, where the short
  of the two is reported over the whole of ``u_slice3``;
- ``l2_rsp_data[132]`` leaves M4 at x = 119.457 um, passes under the VSS via stack at 119.58 to
  119.70 um on M2 and returns to M4 at 119.781 um, where the report has it shorted to that
  stack's M4 shape at 119.588 to 119.692 um;
- ``net9926`` has no M3 wire near x = 114.29 um, where the report has it too close to VSS.

Within one OpenROAD session the detailed router keeps the design that its first call read: the
wires taken from the database between rounds are not taken from the router's own copy, and its
report after a later round in that session is not a report on the database. The rounds of
top-route-12's eco stage, and the DRT-1231 restarts of top-route-10's hold_trim (held at 298
markers), ran so too.

A detailed-route pass in a session of its own on that database (``detailed_route
-droute_end_iter 0``, 8 threads, 28 minutes beside other runs) reported 254 markers, all metal spacing on M1 (91)
and M2 (163) between clock nets and the VDD and VSS rails, and none of the 10. A first pass
routes again what it reads, so this is no check of the database; the database's DRC is
sign-off's. Not run on it.

The hold_swap stage then ran (44 s) and the hold_trim stage began: of 3,205 hold cells, 1,475
kept 10 ps of flat hold slack in every session and 712 in all of them together; with those
removed (72.6 um2) the worst flat hold was 5.3 ps at FF and 14.2 ps at SS, as before, and the
least slack through a removed cell 10.095 ps. Its route's first pass, on 8 threads beside other
runs, took 30 minutes and left 2,795 markers; the run was stopped there for the change below.

Each later round in a session of its own (8d17dcb)
--------------------------------------------------

The eco, hold_trim and hold_fix stages now run each round after the first in an OpenROAD session
of its own (``flow/bharal_tlb/route_round.tcl``): the stage writes its output after the first
round, and each later round reads it, moves and strips the markers' nets as above, routes with
the stage's passes per round and writes it back; the stage then ends on that database
(``finish_routed_stage``). hold_trim and hold_fix now route on 14 threads. The plumbing was run
once on the eco database above with one pass in the later round (the first round stood in by
round 1's report): the round read the database, moved no net (the two nets had no M7 guide over
the marker any more), took 346 nets' wires, routed, and wrote the database, which the stage then
kept; that one pass left 742 markers.

top-route-13b
-------------

The eco stage at 8d17dcb on the same droute database repeated round 1 to the figure (4,002, 508,
412, 10 markers). Round 2, in a session of its own, moved ``net12301`` and ``net12302`` to the
column at 127.68 um, took the wires of the 5 marker nets and 341 nets beside them, and left 742
markers after its first pass (25 minutes, as the plumbing run) and 270 after its second (M1 and
M2 metal spacing, 85 and 156, most of them clock nets against the rails; 18 minutes). In its third
pass it stopped on DRT-1231 at ``u_sequencer/commit_data[181]$_DFF_P_/SE``; the net of that pin
(``net9877``) lost its wires and the route started again in the same session, as
``eco_detailed_route`` does. That restart, within one session, began at 1,030 markers after its
first pass, where the round had begun at 742. The run was stopped there.

A restart after DRT-1231 in a session of its own (a later commit)
-----------------------------------------------------------------

The stages' routes (``route_once`` and ``route_clean``, ``flow/bharal_tlb/route_markers.tcl``)
no longer restart within a session: after DRT-1231 the pin's net loses its wires, the database
as it was before that route (the router writes nothing when it stops) goes to the stage's output,
and the route starts again in a session of its own, at most five times. The pin is read from the
error or, when that gives only the code, from the stage's log; seen by script to take the net of
``u_sequencer/commit_data[181]$_DFF_P_/SE`` on a DRT-1231 error and to stop on any other error.
The droute stage keeps ``eco_detailed_route``, whose change would run its 94-minute route again.
top-route-13c, the eco stage at 337d423 on the same droute database, began at 05:55 UTC; its
round 1 repeated top-route-13's (4,002, 508, 412, 10 markers), round 2 moved ``net12301`` and
``net12302`` to the column at 127.68 um and took 346 nets' wires as before, and it was running at
the session's end.

ir-retry-3
----------

The top's ``tool:`` row for IR was tried again with signoff 1.6d (``signoff run
signoff/bharal_tlb.toml --only ir`` on top-route-8's final layout, the recorded top): 3.4814% on
VDD at ``u_slice3`` (132.534, 367.497 um) and 3.4591% on VSS at ``u_slice2`` (132.534,
272.121 um), as in ir-retry-1 and -2. The row stays open.

Left open by this record
------------------------

- The eco stage has not ended on the current flow; hold_swap, hold_trim, hold_fix, final and
  gds have not run on it, and sign-off, flat timing and the cell-mix check have not run on
  top-route-13 or -13b.
- DRT-1231 restarts of the droute stage still run in the session where the router stopped
  (``eco_detailed_route``, ``flow/bharal_tlb/eco_route.tcl``).
- The database's own DRC after the eco stage is not known: the router's report after a later
  round in one session is not a report on it, and a first pass in a new session routes again.
- The cause of the detours, the slices' pins under the top's strap pairs, is not changed.
