Top of the mended RTL built from empty (top-route-19)
=====================================================

The top of 6dae9e5 (all four mends of the top: DD-2, DD-3, DD-4 and DD-6), built from synthesis
by ``make route-top`` on the abstract of slice-route-11 (``runs/slice-route-11.rst``) with the flow
of fabb432: the reroute and eco stages give a detoured net the corridor whose layers below M7
leave out the slices' boxes only (``flow/bharal_tlb/detours.tcl``), so that a pin beside a slice
keeps its guides below M7 (the cause of net6849's markers on top-route-18). The eco stage routes
one round in a session of its own, as since ae05e6a; nothing in this run was ended or stamped by
hand. Stages on 14 threads, final and gds on 8, from 19:14 UTC on 2026-12-29.

.. code-block:: text

   synth:    14,432 cells (as top-route-18), 5,014 flops
   scan:     4,872 flops to scan flops, 142 excluded; 4 chains of 1,218 flops, 1 lockup latch
   place:    setup +6.0 ps, hold +11.8 ps, utilization 85.0% (placement parasitics)
   repair:   worst slack max -209.51, min -91.63 on the stage's own report
   groute:   781 s; CUGR wire overflow 247 (263 on top-route-18); 119 nets leave their pins' box
             by more than 20 um; the first setup repair stopped on the global routes (RSZ-0074 on
             u_arbiter/g_buffer[5].u_buffer/_150_) and the stage's repairs went on with placement
             parasitics; 45 hold buffers (RSZ-0064); 66 GRT-0304 lines; on its report setup
             -396.31 ps, hold -1.82 ps
   reroute:  97 s; overflow 606 (882 on top-route-18); 95 detoured nets given corridors, 0 left;
             on the fresh global routes setup -428.21 ps, hold -140.49 ps
   droute:   7,301 s on 14 threads, one round of four passes: 7,012, 788, 262, 20 markers
             (top-route-18: 7,417, 617, 282, 17); the 20 go to the eco stage

Stage times (s): synth 54, gplace 329, dplace 27, report 99, cts 343, stitch 38, repair 353,
groute 781, reroute 97, droute 7,301.

The eco stage began at 22:00 UTC and was ended with the session before it wrote a database; it
runs again from its start on the droute database. The stages after it (hold_swap, hold_trim,
hold_fix, final, gds), the top's sign-off and its own checks have not run.
