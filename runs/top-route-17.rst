Top of the mended RTL (top-route-17)
====================================

The top of 1f1e0b9 and later (the control port's outputs gated by ``axil_aresetn``, the test
control flops, the BIST flags kept across a core reset; the SDC and eco of d18eeba; the eco's
delay-cell charges of 03ea666) on slice-route-9's abstract, whose views slice-route-10 left byte
for byte unchanged. ``make route-top`` on the recorded thread count (14) went on from the stages
of top-route-16 (synthesis to repair, "up to date" by their inputs' hashes) from 03:45 UTC,
beside the slice's eco and sign-off and a CI run.

.. code-block:: text

   synth:    14,394 cells
   place:    setup +2.7 ps, hold +11.0 ps (placement parasitics, top-route-16's report stage)
   repair:   worst slack max -221.81, min -75.41 on global routes (GRT-0304, as in every run
             with this clock stage)
   groute:   6,724 s; CUGR wire overflow 72 (1,009 nets after maze routing); 103 nets leave
             their pins' box by more than 20 um; repair_design 169 buffers on 75 nets; the
             setup repair on the global routes (507 endpoints) ended at -364.8 ps on scan-enable
             pins, hold repair added nothing (RSZ-0064, -25.0 ps), the second setup repair
             (1,172 endpoints) ended at -292.9 ps on ``u_bist_control/bist_fail[65]`` SE; 240
             GRT-0304 lines. Earlier tops took 244 to 926 s in this stage.
   reroute:  81 s; overflow 65; 52 detoured nets given corridors, 0 left; on the fresh global
             routes setup -296.8 ps (``u_arbiter/slot_addr_q[0][13]`` D), hold -195.0 ps
             (``u_tap/status_shift_q[51]`` D), pin slew up to 1,578.6 ps (``place7116/A``)
   droute:   first round 6,044, 501, 180 markers after its first three passes (pass 0 in about
             40 minutes on 14 threads)

The droute stage's second round went over the whole die at 32 minutes a pass (pass 0 of round 2:
2 markers; pass 1 was at 30% after 10 minutes) where the first round had left 1 marker, so the
run was stopped at 07:56 UTC and the droute stage now runs its first round alone (108ba03); the
stage was started again on the same reroute database at 07:58 UTC.

Diagnostic timing of the reroute database (OpenROAD's timer, placement parasitics, jtag mode at
SS, one thread; not a sign-off run), the test control paths bounded by 943 ps:

.. code-block:: text

   u_slice7/test_mode   -88.1 ps  u_tap/test_mode flop, INVx4 and 12 buffers; the last, a BUFx3
                                  (LVT), drives 48.2 fF, 483.8 ps of slew at the slice pin
   u_slice6/test_mode   -46.9 ps
   u_slice7/scan_en     +87.4 ps
   SE pins at the top   +25.3 ps at least (u_broadcast/delay_q[1][249], behind a chain of
                                  BUFx5 with 30 to 51 loads each)

The eco stage swaps the cells after the test control flops to SLVT on the extracted wires; the
paths are to be read again there and in sign-off.

The restarted droute stage ended its round at 09:27 UTC with 6,044, 501, 180, 1 markers, the same
as the first run's first round, and saved ``droute.odb`` (1 marker left). The eco stage then
stopped with an abort inside OpenSTA (``sta::Properties::getProperty`` on a path end, a vector
index out of range) in the second round of its delay-cell loop, after round 0 had given 245
endpoints under zero hold slack a delay cell (228 HB2xp67, 17 BUFx2) and the hold repair had
inserted 84 buffers. Nothing after droute has run. The cause is not yet found: the loop reads
paths of a new ``find_timing_paths`` after cells were inserted in the round before.

The abort came from reading properties of path ends that ``find_timing_paths`` returned after the
round before had inserted cells. The delay-cell loop now reads register data pins and their hold
slack instead (bf94c5f). Started again on the same droute database, the eco stage gave 245
endpoints a delay cell in round 0 and 13 (BUFx2) in round 1, with 84 buffers from the hold repair
and worst hold -21.5 ps after the loop, placed 351 cells and went on to its incremental route.

.. code-block:: text

   flow: before the ECO            worst slack max -74.10, worst slack min -10.31
   flow: 131 cells swapped to SLVT for setup
   flow: 210 cells from the test control register swapped to SLVT
   flow: round 0, 245 endpoints under zero hold slack given a delay cell (HB2xp67 228, BUFx2 17)
   flow: round 1, 13 endpoints under zero hold slack given a delay cell (BUFx2 13)
   flow: 344 cells added, 351 placed anew, 688 nets to route again, and 2374 nets of the cells beside them

The run was stopped there at 16:16 UTC: the top's RTL changed again (DD-6, the arbiter holds new
requests while a control header waits), so the top is built anew from synthesis as top-route-18.

Left open by this record: every stage after eco's routing; the top's sign-off and own checks on
this RTL; the test control paths above.
