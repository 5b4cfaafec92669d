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
