Runs
====

Every flow run that decided something has a record beside this page. Up to
top-place-depth8, slack is setup and hold at SS after placement with ideal
clocks, the constraints of ``constraints/tlb_slice.sdc`` (30 ps uncertainty, 5%
derates) and placement parasitics. Later rows give the stage and the source of
each figure: the flow's own report (worst of SS and FF in one session) or the
sign-off command's run on the routed layout. Area is standard-cell area with
taps, macros apart.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - `slice-place-depth16 <slice-first-placement.rst>`_
     - 9090925, ``REPLAY_DEPTH`` 16
     - slice
     - detailed placement
     - -348.7
     - -82.3
     - 11.5
     - 0
     - not run
     - 32,852
     - 5,322
     - 58.8%
   * - `slice-place-depth12 <slice-replay-depth.rst>`_
     - 9090925, ``REPLAY_DEPTH`` 12
     - slice
     - detailed placement
     - -339.0
     - -80.4
     - 10.0
     - 0
     - not run
     - 29,139
     - 4,710
     - 55.9%
   * - `slice-place-depth8 <slice-replay-depth.rst>`_
     - 9090925, ``REPLAY_DEPTH`` 8
     - slice
     - detailed placement
     - -364.7
     - -85.7
     - 9.9
     - 0
     - not run
     - 26,602
     - 4,103
     - 53.1%
   * - `top-place-5 repaired <top-first-placement.rst>`_
     - b47380c, slice abstract of 9090925
     - top
     - detailed placement
     - -32.4
     - -0.08
     - 10.9
     - about 457,000 (see record)
     - not run
     - 13,301
     - 3,322
     - 86.5%
   * - `slice-place-fixed <slice-timing-fix.rst>`_
     - 5c40183, ``REPLAY_DEPTH`` 16
     - slice
     - detailed placement
     - +28.9
     - 0
     - 9.9
     - 0
     - not run
     - 33,106
     - 4,607
     - 59%
   * - `slice-place-depth8-fixed <slice-timing-fix.rst>`_
     - 6ed95db, ``REPLAY_DEPTH`` 8
     - slice
     - detailed placement
     - +11.0
     - 0
     - 9.8
     - 0
     - not run
     - 27,163
     - 4,119
     - 53.1%
   * - `top-place-depth8 <top-first-placement.rst>`_
     - 6ed95db, slice abstract at depth 8
     - top
     - detailed placement
     - +6.9
     - 0
     - 11.7
     - about 451,000 (see record)
     - not run
     - 13,943
     - 3,281
     - 86.5%
   * - `slice-cts-1 <slice-clock-tree.rst>`_
     - 2e3de3a plus the new stages (uncommitted)
     - slice
     - clock tree and repair (failed, RSZ-0060)
     - -156.7 (flow, worst corner)
     - -12.3
     - -16.8
     - not run
     - not run
     - 10,525 hold buffers
     - not measured
     - not measured
   * - `slice-cts-2 <slice-clock-tree.rst>`_
     - b82dba5
     - slice
     - global route
     - +9.4 (flow)
     - 0
     - +6.6
     - 0
     - not run
     - 1,551 hold buffers
     - not measured
     - not measured
   * - `slice-signoff-1 <slice-signoff.rst>`_
     - b82dba5 layout, run at 963d46e
     - slice
     - GDS, sign-off run
     - -1.2 (sign-off, func SS)
     - -0.001
     - +0.2 (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 27,163 after synthesis
     - 4,345
     - 54%
   * - `slice-signoff-2 <slice-signoff.rst>`_
     - f1a2220
     - slice
     - GDS, sign-off run (SIGNOFF OPEN)
     - +11.4 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,915 hold cells
     - 4,386
     - 54.9%
   * - `top-route-1 <top-clock-and-routing.rst>`_
     - 963d46e
     - top
     - repair (stock clock tree), failed at RSZ-0060
     - -2,853 (flow)
     - -388
     - -380 (flow)
     - not run
     - not run
     - 14,358 hold buffers
     - not measured
     - not measured
   * - `top-route-2 <top-clock-and-routing.rst>`_
     - f1a2220 and later
     - top
     - GDS, first sign-off run (FAIL)
     - -285.5 (flow)
     - -3.1
     - -86.1 (flow)
     - 23,031 (CUGR wire overflow)
     - 0 router markers
     - 4,920 hold buffers (allowance reached)
     - see record
     - see record
   * - `slice-route-3 <slice-grid-and-clocks.rst>`_
     - b4167ff
     - slice
     - detailed routing, not finished when the session ended
     - -10.5 (flow, global route; scan-enable pins in the flow mode)
     - -0.05
     - +2.2 (flow)
     - 0
     - 399 router markers after the twelfth pass (19,363 after the first)
     - not measured
     - not measured
     - not measured
   * - `top-grt-trials <top-channels-and-grid.rst>`_
     - 7c12518 to 250cef9, slice views of f1a2220
     - top
     - global route, trials
     - see record
     - see record
     - see record
     - 23,031 down to 58 (CUGR wire overflow)
     - not run
     - not measured
     - not measured
     - not measured
   * - `top-route-3 <top-channels-and-grid.rst>`_
     - 250cef9, slice views of f1a2220
     - top
     - detailed routing, not finished when the session ended
     - -472.3 (flow, global route)
     - -24.0
     - -37.9 (flow)
     - 107 (CUGR wire overflow)
     - 107,034 router markers after the first pass
     - 3,549 hold cells (9.5% of cell area)
     - 4,185.5
     - 83.5%
   * - `top-fences-1 <top-channels-and-grid.rst>`_
     - 1a0affb plus channel regions for the bus stages (not kept), slice views of f1a2220
     - top
     - global placement, failed (GPL-0305)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not measured
     - not measured
     - not measured
   * - `top-fences-2 <top-channels-and-grid.rst>`_
     - b4ee4a2 plus regions reaching 40 um into the slices (not kept), slice views of f1a2220
     - top
     - detailed placement, failed on 1,912 cells (DPL-0034)
     - -392 (flow, global placement, ideal clocks)
     - not read
     - not reached
     - not run
     - not run
     - not measured
     - 3,470.2
     - 83.2%
   * - slice-route-4 (record in the commit message of e079383)
     - b4167ff and later, clock nets at double width and spacing
     - slice
     - detailed routing, stopped by hand after the twelfth pass
     - not read
     - not read
     - not read
     - 0
     - 396 router markers after the twelfth pass, all on clock nets
     - not measured
     - not measured
     - not measured
   * - `top-stages-1 <top-stage-placement.rst>`_
     - 967e55b in a separate work tree, slice views of f1a2220
     - top
     - global route
     - -1,001 (flow, global route)
     - -11.2
     - not read
     - 82 (CUGR wire overflow)
     - not run
     - not measured
     - not measured
     - not measured
   * - `top-stages-2 <top-stage-placement.rst>`_
     - 0d219ee and 385a74b in a separate work tree, slice views of f1a2220
     - top
     - global route
     - -236 (flow, global route)
     - -54.9
     - -218 (flow)
     - 232 (CUGR wire overflow)
     - not run
     - 2,601 hold buffers at the repair stage
     - not measured
     - not measured
   * - `top-stages-3 <top-stage-placement.rst>`_
     - cc1e00c in a separate work tree, views of the placed slice of cc1e00c
     - top
     - detailed routing, ended with the machine in the first pass
     - -689 (flow, global route; placed-slice views, not comparable)
     - -59.7
     - -139 (flow)
     - 2,823 (CUGR wire overflow)
     - 57,403 router markers at 70% of the first pass
     - not measured
     - not measured
     - not measured
   * - slice-route-5
     - cc1e00c (clock nets at double spacing only, spread south pins)
     - slice
     - detailed routing, ended with the machine in the second pass
     - -9.7 (flow, global route)
     - -0.04
     - -5.7 (flow)
     - 0
     - 15,009 router markers after the first pass
     - not measured
     - not measured
     - not measured
   * - `slice-route-6 <slice-route-6.rst>`_, slice-signoff-3
     - cd61f39
     - slice
     - GDS and views, sign-off in every mode (FAIL)
     - -5.9 (sign-off, SS)
     - -0.015
     - +2.2 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 2,195 hold cells (3.6% of cell area)
     - 4,419.6
     - 55.0%
   * - `top-stages-4 <top-route-4.rst>`_
     - cd61f39 in a separate work tree, views of the placed slice of cd61f39
     - top
     - detailed routing, stopped by hand in the first pass once the routed slice's views were ready
     - not read (placed-slice views, not comparable)
     - not read
     - not read
     - not read
     - 53,382 router markers at 70% of the first pass
     - not measured
     - not measured
     - not measured
   * - `top-route-4 <top-route-4.rst>`_, top-signoff-4
     - cd61f39, views of slice-route-6
     - top
     - GDS, sign-off in every mode (FAIL)
     - -1,371 (sign-off, output res_data[40] at SS; register paths met)
     - not read
     - -68.1 (sign-off, input scan_in[64] at SS)
     - 164 (CUGR wire overflow, reroute)
     - 725 router markers after three passes; 27 shorts in the LVS trace
     - 3,932 hold cells (11.2% of cell area)
     - 3,577.9 (3,963.5 with taps)
     - 83.4%
   * - `slice-route-7 <slice-route-7.rst>`_, slice-signoff-4
     - 78d3698
     - slice
     - GDS, sign-off in every mode (FAIL: netlist unreadable)
     - -3.2 (sign-off)
     - not read
     - -0.2 (sign-off, ``fp_data[2]`` at FF)
     - 0
     - 0 router markers
     - not measured
     - not measured
     - not measured
   * - `slice-route-7 with its ECO <slice-route-7.rst>`_, slice-signoff-6
     - 78d3698 to droute, ECO stage of 73be125
     - slice
     - GDS, sign-off in every mode (FAIL: clocks only)
     - +17.7 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 2,137 hold cells (3.5% of cell area)
     - 4,491.3 (sign-off)
     - 55.3%
   * - `top-trial-5 <top-grid-and-routing.rst>`_
     - flow of 52f4377, placed slice's LEF with slice-route-6's Liberty
     - top
     - global route (stopped)
     - -209.7 (flow, second route)
     - -1.97
     - -87.0 (flow)
     - 26 (CUGR, first route)
     - not run
     - 2,903 hold buffers
     - not measured
     - 84.8% (placed)
   * - `top-trial-6 <top-grid-and-routing.rst>`_
     - 4df34db, the same views
     - top
     - first detailed-route pass (stopped)
     - -7.6 (flow, after the second route)
     - -0.01
     - +7.8 (flow)
     - 0 (CUGR)
     - 14,017 router markers after the first pass
     - 2,311 hold buffers
     - not measured
     - not measured
   * - `top-route-5 <top-route-5.rst>`_, top-signoff-5
     - 86a5ec6, views of slice-route-7
     - top
     - GDS, sign-off in every mode (FAIL)
     - met (sign-off)
     - 0
     - -14.0 (sign-off, input ``scan_in[3]`` at SS)
     - 113 (CUGR, first route), 118 (second)
     - 116 router markers after seven passes; 22 shorts in the LVS trace
     - 2,330 hold cells (6.9% of cell area)
     - 3,808.7 with taps
     - 85.0%
   * - `top-route-6 <top-route-6.rst>`_, top-signoff-6
     - a9db542, views of slice-route-7 after its ECO
     - top
     - GDS, sign-off in every mode (FAIL: hold, clocks, IR, levels)
     - +30.5 (sign-off)
     - 0
     - -18.3 (sign-off, input ``scan_in[3]`` at SS)
     - 23 (CUGR, first route), 34 (second)
     - 0 router markers after six passes; DRC and LVS pass
     - not measured
     - 3,429.9 (sign-off)
     - 85.0%
   * - `top-route-7 <top-route-6.rst>`_
     - ec67d3a (grid halo 0.5 um, clock stage of 1fd55de), the same views
     - top
     - global route (stopped, RSZ-0074)
     - +4.2 (flow, placement)
     - 0
     - +10.9 (flow, placement)
     - 55 (CUGR)
     - not run
     - not measured
     - 3,330.5 (placed)
     - 84.8% (placed)
   * - `slice-route-8 <slice-route-8.rst>`_, slice-signoff-7
     - 295fc59 (clock stage of 1fd55de)
     - slice
     - abstract, sign-off in every mode (SIGNOFF PASS)
     - +11.9 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - not measured
     - 4,476.4 (sign-off)
     - 55.3%
   * - `top-route-6 on slice-route-8 <top-route-6.rst>`_, top-signoff-7
     - a9db542, GDS and views of slice-route-8
     - top
     - GDS, sign-off in every mode (FAIL: macros; open: hold, clocks, IR)
     - +20.6 (sign-off)
     - 0
     - -21.6 (sign-off, input ``scan_in[3]`` at SS)
     - 23 (CUGR, first route), 34 (second)
     - 0 router markers; LVS passes
     - not measured
     - 3,429.9 (sign-off)
     - 85.0%
   * - `top-route-8a <top-route-8.rst>`_
     - 6da8eef (top row of each channel cut), views of slice-route-8
     - top
     - global route (stopped, segmentation fault in setup repair)
     - +0.7 (flow, placement)
     - 0
     - +11.5 (flow, placement)
     - 124 (CUGR)
     - not run
     - not measured
     - 3,329.0 (placed)
     - 84.8% (placed)
   * - `top-route-8b <top-route-8.rst>`_
     - 6da8eef with a grid halo of 0.5 um, the same views
     - top
     - global route (stopped by hand)
     - -3.8 (flow, placement)
     - 0
     - +11.4 (flow, placement)
     - 39 (CUGR)
     - not run
     - not measured
     - 3,328.8 (placed)
     - 84.8% (placed)
   * - `top-route-9 <top-route-8.rst>`_
     - 68e480b with a grid halo of 1 um, the same views
     - top
     - global route again (stopped by hand)
     - -3.8 (flow, placement)
     - 0
     - +11.4 (flow, placement)
     - 63 (CUGR), 69 (second)
     - not run
     - not measured
     - 3,328.8 (placed)
     - 84.8% (placed)
   * - `top-route-8 <top-route-8.rst>`_, top-signoff-8
     - 68e480b (grid halo 0.5 um), views of slice-route-8
     - top
     - GDS after the first ECO, sign-off in every mode (FAIL: macros row; open: hold, clocks, IR)
     - +25.8 (sign-off)
     - 0
     - -8.2 (sign-off, input ``l2_rsp_data[129]`` at FF)
     - 50 (CUGR, first route), 89 (second)
     - 0 router markers after five passes; DRC and LVS pass
     - not measured
     - 3,494.2 (sign-off)
     - 85.0%
   * - `top-route-8 <top-route-8.rst>`_, top-signoff-9
     - 2b2e1d8 (second ECO, hold_swap)
     - top
     - GDS, sign-off in every mode (FAIL: clocks row; open: hold, IR)
     - +8.2 (sign-off)
     - 0
     - -7.9 (sign-off, one scan endpoint at FF)
     - 50 (CUGR, first route), 89 (second)
     - 0 router markers; DRC and LVS pass
     - not measured
     - 3,497.6 (sign-off)
     - 85.0%
   * - `top-route-8 <top-route-8.rst>`_, top-signoff-10
     - c1d645b (hold_fix stage)
     - top
     - GDS, sign-off in every mode (SIGNOFF OPEN: IR, a ``tool:`` row)
     - +8.2 (sign-off)
     - 0
     - +4.8 (sign-off, FF)
     - 50 (CUGR, first route), 89 (second)
     - 0 router markers; DRC and LVS pass
     - not measured
     - 3,497.7 (sign-off)
     - 85.0%
   * - `top-route-8 <top-route-8.rst>`_, top-signoff-11
     - 6d112b8 (hold_trim stage; hold_fix on its result); taken out again, flat timing missed
       hold by 14.9 ps at SS (check-flat-12)
     - top
     - GDS, sign-off in every mode (SIGNOFF OPEN: IR, a ``tool:`` row)
     - +6.3 (sign-off)
     - 0
     - +4.7 (sign-off, FF)
     - 50 (CUGR, first route), 89 (second)
     - 0 router markers; DRC and LVS pass
     - not measured
     - 3,427.2 (sign-off)
     - 85.0%
   * - `release-try-2 <top-route-8.rst>`_
     - 7cc43b8, clean checkout, 14 threads
     - slice
     - detailed routing (stopped)
     - not measured
     - not measured
     - not measured
     - not measured
     - 15,140 router markers after the first pass (15,247 on slice-route-8)
     - not measured
     - not measured
     - not measured
   * - `release-try-3 <release-1.0.rst>`_, the release run of 1.0
     - 75419db, clean checkout, each stage on its recorded thread count; resumed in a second
       session from its saved stages
     - slice and top
     - GDS, ``make signoff`` and ``--release`` at both levels
     - slice +7.8 (sign-off); top -96.6 (sign-off, output ``res_data[89]``; -18.7 on
       ``l2_rsp_data``)
     - top -1.23 (sign-off: -1.099 on 18 outputs, -0.134 on 17 register inputs)
     - slice +2.9, top +6.7 (sign-off, FF)
     - 139 (top, CUGR), 247 (second)
     - 0 router markers at both levels; DRC and LVS pass
     - not measured
     - slice 4,458.8, top 3,565.9 (sign-off)
     - not measured
   * - `top-route-10 <top-route-10.rst>`_
     - after 75419db: the flat-timed hold_trim stage between hold_swap and hold_fix, on
       top-route-8's saved stages
     - top
     - hold_fix stage (stopped with the session); sign-off not run
     - not measured
     - not measured
     - 10 ps kept in every flat session through the 508 removed cells (the stage's own check)
     - not rerouted globally
     - 298 router markers after the hold_trim stage (clock nets against the rails)
     - 508 hold cells removed
     - 51.8 um2 removed
     - not measured
   * - `gplace-density-1 <top-route-11.rst>`_
     - 7feee82 with the top's gplace stage edited for each trial, on release-try-3's inputs (v4m on
       top-route-8's)
     - top
     - placement to the reroute stage
     - within 0.5 of zero after each trial's placement repairs
     - not measured
     - not measured
     - CUGR 6 to 139 (v4, density 0.70 stopped at overflow 0.20: 13)
     - not run
     - not measured
     - not measured
     - not measured
   * - `top-route-11 <top-route-11.rst>`_
     - dc02078 to 18936af (placement stop, groute fallback, routing rounds), on release-try-3's
       slice and top stages to scan
     - top
     - detailed routing (still running at the session's end)
     - groute stage: placement estimate; reroute: -485.4 on global routes (+16.5 on placement
       parasitics for that path)
     - not measured
     - not measured
     - CUGR 13, 22
     - 61 router markers after four passes, 122 after a second round
     - 241 hold buffers in the groute stage
     - not measured
     - not measured
   * - `top-route-12 <top-route-12.rst>`_
     - eed5863, 6a5231f, f38e467 (strap gaps, the corridors' M7 columns), e569d00 and aa20840
       (eco), on top-route-11's stages to repair
     - top
     - eco stage (running at the session's end)
     - eco stage, extracted, before its repairs: -82.07
     - not measured
     - eco stage, before its repairs: -34.28; +0.14 after its 252 delay cells
     - CUGR 13, 24
     - droute 2 markers (4,783, 570, 195, 2); eco round 1 12 markers, round 2 (the
       markers' nets routed again) the same 12
     - 683 cells added by the eco stage
     - not measured
     - not measured
   * - `top-route-13 <top-route-13.rst>`_
     - 8486d3b, d745cc6 (the markers' nets' own M7 columns, their neighbours' wires), on
       top-route-12's droute stage
     - top
     - hold_trim stage (stopped in its route's first pass)
     - eco stage, extracted, before its repairs: -82.07
     - not measured
     - eco stage, before its repairs: -34.28; +0.14 after its 252 delay cells; flat hold
       after hold_trim's 712 removals 5.3 (FF), 14.2 (SS)
     - CUGR 13, 24 (top-route-12's)
     - eco rounds 1 to 3 reported 10 markers each (4,002, 508, 412, 10; 511, 39, 16, 10
       twice); the written database does not hold the shapes of the later rounds' markers
     - 683 cells added by the eco stage; 712 hold cells (72.6 um2) removed by hold_trim
     - not measured
     - not measured
   * - `top-route-13b <top-route-13.rst>`_
     - 8d17dcb (each later routing round in a session of its own), on top-route-12's droute
       stage
     - top
     - eco stage (stopped in its second round)
     - not measured
     - not measured
     - not measured
     - CUGR 13, 24 (top-route-12's)
     - eco round 1 10 markers (4,002, 508, 412, 10); round 2, in a session of its own,
       742, 270, then DRT-1231 and a restart in that session: 1,030
     - not measured
     - not measured
     - not measured
   * - `top-route-13c <top-route-13.rst>`_
     - 337d423 (a DRT-1231 restart in a session of its own), on top-route-12's droute stage
     - top
     - eco stage (stopped by the session's end in its round 2; no stage output kept)
     - not measured
     - not measured
     - not measured
     - CUGR 13, 24 (top-route-12's)
     - eco round 1 10 markers (4,002, 508, 412, 10), as top-route-13; round 2 in a session of
       its own not finished
     - not measured
     - not measured
     - not measured
   * - `ir-retry-2 <top-route-12.rst>`_
     - the layout of top-route-8, signoff 1.6d
     - top
     - sign-off's ir check alone: 3.4814% (VDD), 3.4591% (VSS), as ir-retry-1
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `ir-retry-3 <top-route-13.rst>`_
     - the layout of top-route-8, signoff 1.6d
     - top
     - sign-off's ir check alone: 3.4814% (VDD), 3.4591% (VSS), as ir-retry-2
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `check-drc-14 <top-route-14.rst>`_
     - the layouts of top-route-8 (final), top-route-13c (droute, eco round 1) and top-route-14
       (eco)
     - top
     - the detailed router's own DRC alone (diagnostic)
     - not measured
     - not measured
     - not measured
     - not measured
     - 262 markers, 0 shorts (top-route-8); 302, 0 (droute); 308, 4 (eco round 1); 303, 0
       (top-route-14's eco)
     - not measured
     - not measured
     - not measured
   * - `top-route-14 <top-route-14.rst>`_
     - 1088486 (up to seven passes in the first session), on top-route-12's droute stage
     - top
     - gds; sign-off top-signoff-14: FAIL (slack, clocks, electrical; ir open)
     - -175.1 (SS, detoured nets)
     - 1.463 (SS)
     - +7.8 (FF)
     - CUGR 13, 24 (top-route-12's)
     - eco 0 markers (4,002, 508, 412, 10, 4, 2, 0); hold_trim 0 (2,812, 309, 230, 1, 0);
       sign-off drc passed
     - 23,466
     - 3,466.5 (hold cells 7.80%, cell-mix-14)
     - 85.0%
   * - `top-route-15 <top-route-14.rst>`_
     - 4f01867 (corridors after incremental routes, tck leaves), on top-route-12's droute stage
     - top
     - gds; sign-off top-signoff-15: FAIL (slack only; ir open)
     - -52.0 (SS, l2_rsp_data port paths)
     - 1.326 (SS)
     - +5.1 (FF)
     - CUGR 13, 24 (top-route-12's)
     - eco 0 markers (4,078, 544, 444, 17, 4, 2, 0); hold_trim 0 (2,594, 319, 243, 2, 0);
       sign-off drc passed
     - 23,490
     - 3,469.0 (hold cells 7.86%, cell-mix-15)
     - 85.0%
   * - `check-flat-15 <top-route-14.rst>`_
     - the layouts of top-route-15 and slice-route-8 (top-signoff-15's and slice-signoff-7's wires)
     - unit, flat
     - the project's flat timing, 10 sessions: FAIL, 3 (setup at SS in func, bist, jtag)
     - -40.6 (SS)
     - 3.423 (SS, jtag)
     - +4.8 (FF)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `defect-benches <defect-benches.rst>`_
     - 3a820dd against 4c0c2d3 and 1f1e0b9 (DD-1 to DD-4)
     - slice, unit and TAP benches
     - bench runs before and after each mend: each test fails before and passes after
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `slice-route-9 <slice-route-9.rst>`_, slice-signoff-8
     - 4c0c2d3 (tracker in grant order), eco of 35b8607
     - slice
     - abstract, sign-off in every mode (SIGNOFF FAIL, electrical: 328 ps pin slew at FF)
     - +11.1 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 27,566 after synthesis
     - 4,530.4 (sign-off)
     - 55.5%
   * - `slice-route-10 <slice-route-10.rst>`_, slice-signoff-9
     - 4c0c2d3, eco of 8eb6267 on slice-route-9's droute database
     - slice
     - abstract (views identical to slice-route-9's), sign-off in every mode (SIGNOFF PASS)
     - +11.1 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 27,566 after synthesis
     - 4,530.4 (sign-off)
     - 55.5%
   * - `top-route-16 <slice-route-9.rst>`_
     - 1f1e0b9 and later, on slice-route-9's abstract
     - top
     - stopped in groute
     - +2.7 (placement)
     - 0 (placement)
     - +11.0 (placement)
     - CUGR 72 (first route)
     - not run
     - 14,394 after synthesis
     - 3,679.9 (placement)
     - 85.0%
   * - `top-route-17 <top-route-17.rst>`_
     - 1f1e0b9 and later, flow of 108ba03, on slice-route-9's abstract (identical to slice-route-10's)
     - top
     - droute (1 marker); eco aborted in OpenSTA, then past its hold loop with bf94c5f; stopped for DD-6
     - -296.8 (reroute, global routes)
     - -4.1 (reroute)
     - -195.0 (reroute)
     - CUGR 72, reroute 65
     - not run
     - 14,394 after synthesis
     - not measured
     - not measured
   * - `top-route-18 <top-route-18.rst>`_
     - 6dae9e5 (DD-6), eco of bf94c5f, on slice-route-9's abstract (identical to slice-route-10's)
     - top
     - hold_trim, second attempt, stopped in its route's second pass at the session's end (eco ended after its second routing round at 4 markers on one net, stamp written by hand; first hold_trim route 5 markers on the same net; see record); its databases were lost with the build folder, and the top was built again from empty as top-route-19
     - -538.5 (reroute, global routes)
     - -28.2 (reroute)
     - -96.3 (reroute)
     - CUGR 263, reroute 882
     - not run
     - 14,432 after synthesis
     - not measured
     - 85.0%
   * - `slice-route-11 <slice-route-11.rst>`_, slice-signoff-10
     - 4c0c2d3, flow of 1561a65, built from empty
     - slice
     - abstract, sign-off in every mode (SIGNOFF PASS)
     - +10.7 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 27,566 after synthesis
     - 4,530.4 (sign-off)
     - 53.6% (placement)
   * - `top-route-19 <top-route-19.rst>`_
     - 6dae9e5 (DD-2, DD-3, DD-4, DD-6), flow of fabb432, on slice-route-11's abstract, built from empty
     - top
     - droute (20 markers left to the eco stage); eco ended with the session before writing a database
     - -428.2 (reroute, global routes)
     - -4.7 (reroute)
     - -140.5 (reroute)
     - CUGR 247, reroute 606
     - not run
     - 14,432 after synthesis
     - 3,664.7 (placement)
     - 85.0%
   * - `reinjection-bench <reinjection-bench.rst>`_
     - 812270c, and 812270c with ``copy_busy`` never set in ``slice_replay.sv``
     - slice and unit benches
     - ``misses`` in both benches: FAIL with the fault (seven low ``fp_ready`` cycles after one fill),
       pass without it; CI ci-run10 9 of 9
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `slice-route-12 <slice-route-12.rst>`_, slice-signoff-11
     - 4c0c2d3, flow of 1561a65 (tree at 69a090f), built from empty
     - slice
     - abstract, sign-off in every mode (SIGNOFF PASS)
     - +11.1 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 27,566 after synthesis
     - 4,530.4 (sign-off)
     - 53.6% (placement)
   * - `top-route-20 <top-route-20.rst>`_
     - 6dae9e5 (DD-2, DD-3, DD-4, DD-6), flow of fabb432 (tree at 69a090f), on slice-route-12's abstract, built from empty
     - top
     - droute (2 markers left to the eco stage); eco before its edits setup -141.25 ps, hold -15.97 ps; eco ends with the session
     - -538.5 (reroute, global routes)
     - -28.2 (reroute)
     - -96.3 (reroute)
     - CUGR 263, reroute 882
     - not run
     - 14,432 after synthesis
     - 3,658.7 (placement)
     - 85.0%
