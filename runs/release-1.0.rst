Release 1.0
===========

Release 1.0 is commit 75419db, built from a clean checkout by one ``make signoff`` run (the
release run, release-try-3) and judged by ``signoff run signoff/NAME.toml --release`` at each
level.

The design is **not signed off**. The release run's slice gives SIGNOFF PASS, also with
``--release``. Its top gives SIGNOFF FAIL: besides the IR figure (the ``tool:`` row), its rebuilt
layout misses setup by 96.6 ps, clock-pin slew on ``tck``, port-register skew and one pin's slew,
which top-route-8, the recorded top, had closed. The rebuilt top is not the recorded one: it
routed with 28% more wire (553,460 um against 432,280 um).

The release run
---------------

``git clone`` of 75419db into an empty folder, ``build/`` a link to an empty folder, then
``make signoff`` with every stage on its recorded thread count (``mk/flow.mk``). It started at
03:13 UTC on 2026-12-26 and was stopped by the end of that session in the top's eco stage, with
every stage before it saved. The next session ran ``make signoff`` again in the same clone at
06:10 UTC: every saved stage through the top's detailed routing read "up to date" (their inputs'
hashes unchanged) and the run went on from the eco stage. No file of the clone was changed.

The clone had no locked limits beside it, so the first sign-off run of its slice
(release-slice-early) and a first ``--release`` run of it read the lock check as not applicable.
A link to the locked limits was then put beside the clone (outside the repository), before the
run's own sign-off steps began; ``signoff lock`` there reads LOCK PASS, and every verdict below
was read with the lock compared.

Flow of the release run
-----------------------

.. code-block:: text

   slice:  synth 49 s, gplace 205 s (setup wns +13.5 ps, hold +9.8 ps), cts 41 s, repair 175 s,
           groute 244 s, droute 4,979 s on 14 threads (markers 14,820, 2,455, 2,035, ..., 8, 8, 0),
           eco 46 s (worst slack max +7.82, min +4.37 ps), abstract 105 s (mean register clock
           latency 292.5 ps)
   top:    gplace 141 s (setup wns +6.7 ps, hold +12.4 ps), cts 148 s (63 leaf nets split),
           repair 58 s, groute 280 s (CUGR overflow 139, 927 nets), reroute 47 s (overflow 247,
           1,036 nets), droute 2,756 s (markers 9,712, 838, 349, 110, 96, 0)
           eco 4,514 s (34 cells to SLVT for setup; 154 delay cells for hold; 304 cells added;
           one DRT-1231, routed again)
           hold_swap 54 s (1 tck clock driver to SLVT), hold_fix 4,205 s (no cell added; its
           detailed route still worked over the whole die), final 15 s, gds 14 s

The eco and hold_fix stages ran beside other runs of this session (about 19 threads on 15 cores),
which lengthened them. hold_fix's own session read a worst setup slack of -90.7 ps and hold
+6.6 ps at its end; no stage after the eco repairs setup.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/NAME.toml -j 8`` at each level; ``signoff run
signoff/NAME.toml --release`` ran beside it at each level (``-j 4`` and ``-j 6``, ``--out`` a
folder of its own).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Figures
   * - ``tlb_slice``
     - ``make signoff`` (signoff-slice step)
     - SIGNOFF PASS, 29 passed
     - setup +7.82 ps, hold +2.87 ps, 59.974 mW (estimate, typical-only SRAM views), cell area
       4,458.8 um2, wire 303,340 um
   * - ``tlb_slice``
     - ``--release`` (release-slice-release)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - the same
   * - ``bharal_tlb``
     - ``make signoff`` (signoff-top step)
     - SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical, record; open: ir
     - setup -96.6 ps, hold +6.7 ps, 491.6 mW (estimate), cell area 3,565.9 um2, wire
       553,460 um
   * - ``bharal_tlb``
     - ``--release`` (release-top-release)
     - SIGNOFF FAIL, 25 passed; failed: ir, slack, clocks, electrical, record
     - the same; with ``--release`` the pending IR row counts as a failure

The top's failures, each in every mode where it applies:

.. code-block:: text

   slack       setup -18.7 ps at SS, l2_rsp_data[118] to u_broadcast/response_data_q[118] D
               (17 endpoints); output setup -96.6 ps, u_slice0/res_data[89] to res_data[89]
               (18 endpoints)
   clocks      port-register skew 52.8 ps at SS against 47.15 (u_broadcast/response_id_q[0] at
               811.7 ps, mean 758.9 ps; 12 of 357 registers); clock-pin slew 201.8 ps at TT
               against 60 on tck (u_tap/state_q[15] CLK, 51 of 5,013 pins)
   electrical  slew 0.352 ns at SS against 0.32 on u_broadcast/_2953_/A (one pin)
   record      setup slack and wire length outside the record's tolerance of top-signoff-10
   ir          3.4814% on VDD at u_slice3, 3.4574% on VSS at u_slice2 (the tool: row)

Routing, DRC, LVS, the macros, equivalence, crossings, gate-level simulation, power, mutants
and coverage pass at the top. The cause of the differences from top-route-8 was not traced in
this session; the global route's overflow (139 and 247 against 50 and 89), the 28% longer wire
and the 154 delay cells of the eco stage (47 on top-route-8) all point at a placement that
routed worse. The flow reaches the recorded closure only on top-route-8's own run: a clean
rebuild with the same commit gives a layout of its own (repair-order-1), and this one does not
close.

Own checks
----------

``make signoff`` ended ``10 passed, 3 failed`` (signoff-top, check-flat, check-cell-mix), at
11:00 UTC:

.. code-block:: text

   pass  signoff-slice        SIGNOFF PASS
   pass  check-bump-map       640 feed points as written by the power stage
   FAIL  signoff-top          SIGNOFF FAIL (above)
   FAIL  check-flat           3 of 10 sessions: setup -105.6 ps at SS (tns -1,277.2 ps) in func,
                              bist and jtag; hold +20.9 ps at SS, +5.5 ps at FF; shift and capture
                              pass (hold +26.3 ps at SS, +9.5 ps at FF)
   FAIL  check-cell-mix       top hold cells 2,803, 285.3 um2, 8.00% against 8% (counted as
                              75419db counts them, hold<N> only); SLVT 18.9% of cells, 14.4% of
                              area; slice 3.61% hold, SLVT 18.3% of cells
   pass  check-utilization    slice 55.2%, top 85.1%
   pass  scan-shift-slice     8 chains, 5,528 bits
   pass  scan-shift-top       68 chains, 85,000 bits
   pass  bist-gate            bist, bist_fault, bist_trst on the netlists
   pass  xcheck               four-state reset check
   pass  check-floorplan      slice: 6 of 6
   pass  check-floorplan-top  channels 9.984 to 9.992 um, column, pin sides, layers, 80 bumps
   pass  ir-spread            1.193% on VDD, 1.272% on VSS, within 1.8%

Open
----

- The top of the release run fails sign-off (above); top-route-8 is the layout that closed
  everything but the IR row, and it cannot be rebuilt bit for bit.
- IR at the top: the ``tool:`` row, unchanged.
- Top hold cells over 8% on top-route-8 (9.05%, cell-mix-13); the flat-timed hold_trim stage,
  in the flow after 75419db, is not in release 1.0.
