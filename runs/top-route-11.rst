Top rebuilt on the release's slice with a fixed placement stop (top-route-11)
============================================================================

Release 1.0's clean rebuild of the top (release-try-3) routed with 28% more wire than
top-route-8 and missed sign-off on setup, ``tck`` slew and port skew. This record gives the
cause, the trials that chose the fix (gplace-density-1), and the top built again with it on
release-try-3's own slice (top-route-11).

The cause: the placer's last iterations
---------------------------------------

The logs of the top's gplace stage in both builds were read side by side. Both runs give the
same figures up to the first timing-driven round at iteration 199, differ by tenths of a percent
from there to the second round at iteration 328 or 329 (overflow 0.195), and part after it. At
``PLACE_DENSITY`` 0.60 and the placer's default target overflow of 0.10:

.. code-block:: text

   release-try-3   330: overflow 0.1765, HPWL 387,323 um    top-route-8   330: 0.1840, 387,782 um
                   340: 0.1348, 413,003 um                               340: 0.1475, 388,095 um
                   350: 0.1206, 454,188 um                               350: 0.1357, 437,716 um
                   357: 0.0999, 485,372 um (finished)                    GPL-0324 divergence detected,
                                                                         reverted to iteration 338
                                                                         (overflow 0.160, 386,830 um)

top-route-8 owed its short wire to the placer's divergence check, which caught the same climb
and kept an iteration at overflow 0.160; in release-try-3 the climb was gradual enough to pass
the check, and the placement finished 25% longer (483,215 um after detailed placement against
385,992 um). Its global route then overflowed by 139 and 247 (50 and 89 on top-route-8). The
slices' views differ a little between the two builds (the slice's repair stage is not repeatable,
repair-order-1), which moves the timing-driven rounds' buffers and so decides which side of the
check a run falls on. A stage that rests on that check does not rebuild.

gplace-density-1
----------------

The top's gplace and dplace stages (and, where listed, cts through the global routes) were run
on release-try-3's own inputs: its scan database and its slice's views, in separate clones of
7feee82 with ``flow/bharal_tlb/gplace.tcl`` edited for each trial (3 or 4 threads each). v4m ran on
top-route-8's inputs (slice-route-8's views). HPWL is after detailed placement; the global-route
figures are the groute stage's CUGR overflow, the reroute stage's second route, and the groute
stage's own worst setup and hold after its repairs (estimated on the global routes, both corners).

.. list-table::
   :header-rows: 1

   * - Trial
     - Density, stop
     - Placement end
     - HPWL (um)
     - CUGR overflow
     - groute stage (ps)
   * - v0
     - 0.60, default (0.10)
     - iteration 357
     - 483,215 (release-try-3's to the unit: the run on 3 threads repeats the one on 14)
     - 139, 247 (release-try-3)
     - -500.2, -124.4 (release-try-3)
   * - v1
     - 0.60, 0.16
     - iteration 335
     - 397,036
     - 37 (stopped after the first route)
     - not reached
   * - v2
     - 0.60, 0.20
     - iteration 327
     - 386,803
     - 99, 158
     - -303.4, +7.9 (374 hold buffers)
   * - v3
     - 0.70, default (0.10)
     - divergence revert to iteration 320 (overflow 0.193)
     - 378,484
     - 6, 19
     - +0.1, +8.0
   * - v4
     - 0.70, 0.20
     - iteration 319
     - 379,327
     - 13 (stopped after the first route)
     - not reached
   * - v4m
     - 0.70, 0.20, top-route-8's inputs
     - iteration 318
     - 384,153
     - 31, 30
     - +0.2, +8.1

Every trial's placement stage itself ended within 0.5 ps of zero setup slack after its repairs,
so placement timing did not tell them apart; the global route did. A stop at 0.16 or 0.20 at
density 0.60 leaves the cells bunched where the climb would have spread them (v2's overflow of
99). At 0.70 the placer spreads the cells less far and reaches the same overflow sooner; v3 still
relied on the divergence check, v4 and v4m do not. The flow now places the top at density 0.70
with a fixed stop at overflow 0.20 (dc02078), v4's settings; the detailed placer legalizes the
rest (HPWL within 0.4%).

The GRT-0304 warnings of the repairs on global routes (see top-route-8) remain: 139 lines on v4
(94 of them on ``u_arbiter`` nets), 31 on v4m, 5 on v3, 57 on v2 and 101 on v1, against 67 on
top-route-8 and 46 on release-try-3. Their cause is still not found.

Local routing of the late stages
--------------------------------

top-route-10's hold_trim stage restarted its detailed route over the whole die after DRT-1231 and
held at 298 markers; the trim of 6d112b8, on the same database without the error, ended clean
(323, 296, 296, 0). hold_trim now destroys the wires of the nets of the cells beside each removed
cell ahead of the route, as hold_fix and the ECO already did for new cells, and both stages go
round the router again, at most twice, while markers remain (``flow/bharal_tlb/eco_route.tcl``,
2957a16). A second detailed route on top-route-10's hold_trim database (6 threads, stopped after
its first pass) went from 298 to 234 markers in that pass.

top-route-11
------------

A clone of dc02078 (later of each commit below, as the run met each fault), ``build/`` a link to
an empty folder seeded with release-try-3's saved stages: the whole slice build (synthesis to
its abstract, the slice that gives SIGNOFF PASS in release 1.0) and the top's stages from
synthesis to scan. Every seeded stage read "up to date" (its inputs' hashes unchanged), and
``make route-top`` on the recorded thread counts went on from the top's gplace stage. The
slice's sign-off run of release-try-3 was put beside it for the top's ``levels`` check.

.. code-block:: text

   gplace:  finished at iteration 319 (density 0.70, stop at overflow 0.20), HPWL 379,326.9 um
            after detailed placement, as trial v4 to the tenth of a micron (there on 3 threads)
   groute:  CUGR overflow 13; the first setup repair stopped on RSZ-0074 at u_arbiter/_1196_
            (after GRT-0304 on 139 lines); the stage now goes on with placement parasitics
            (212d3f9): 241 hold buffers
   reroute: overflow 22, 51 detoured nets given corridors; worst slack on the global routes
            -485.4 ps (u_arbiter/slot_addr_q[1][17] D) and hold -140.2 ps; the same database on
            placement parasitics reads +16.5 ps on that path and -134.3 ps only on scan_out[67]
   droute:  markers 9,726, 757, 286, 61 after the first four passes (425,230 um of wire); the
            fifth pass held one worker on one thread from 14:17 to 15:05 UTC while the process
            grew from 12 to 34 GB, and the stage was stopped; the top's droute and eco stages now
            route in rounds of at most four passes (292a79d)
   droute,  with rounds of -droute_end_iter 4 (292a79d), the first round ran five passes again
   again:   (the router numbers its last pass from 0); its fifth pass reached 26 GB within
            17 s, as before, and the stage was stopped at 15:58 UTC; a round is now four
            passes (18936af)
   droute,  round 1: 9,726, 757, 286, 61 markers (16:49 UTC, 51 minutes on 14 threads);
   third:   round 2: 122, 122, 122, 122 (17:11); round 3 still running at 17:20

The 122 markers after round 2 (``route_drc.rpt``, read by script): 69 Metal Spacing and 53 Short;
52 against the supply straps (38 spacing and 14 shorts on M7, 9 shorts on M6, 4 on M3), 43
against a slice's own shapes on M5 and M6 (32 of them at ``u_slice6``, 7 at ``u_slice3``, 4 at
``u_slice2``), 12 shorts between signal nets on M7 and 2 on M2. 62 of them lie between y = 600
and 610 um, the top of the channel below ``u_slice6`` that holds ``u_bus_stage3``, and 24 at
y = 690 to 700 um, its top edge; the nets are mostly port and repair buffers' nets (``net10209``
to ``net10386``) and ``stage3_data`` bits. A restarted round did not fix any of them in three
passes: where top-route-8's fifth pass ended clean (47 to 0), the rounds stop short of the pass
that this layout needs, and a single route spends that pass on one worker for longer than was
waited. The rounds bound the stage's time; they do not route this layout clean.

State at the end of this session: the droute stage's third round was running; eco, hold_swap,
hold_trim, hold_fix, final and gds had not run; sign-off, flat timing and the cell-mix check did
not run on top-route-11. The recorded final top stays top-route-8.

Next: read the layout of the channel below ``u_slice6`` at the markers (where the bus stage's
registers and port buffers crowd the slice's pin edge, and which M6 and M7 tracks the straps and
the slice leave there); judge a fix at global route, by the markers of the first four passes, and
only then route again.
