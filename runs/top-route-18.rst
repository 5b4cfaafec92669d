Top of the mended RTL with the arbiter hold (top-route-18)
==========================================================

The top of 6dae9e5: the RTL of top-route-17 with DD-6 mended (the miss arbiter loads no new
request while the sequencer's control header waits), on slice-route-9's abstract, whose views
slice-route-10 left byte for byte unchanged, and with the eco stage of bf94c5f. ``make route-top``
on the recorded thread count (14) ran from synthesis at 16:17 UTC, beside two bench builds of the
new run and a CI run.

.. code-block:: text

   synth:    14,432 cells (14,394 on top-route-17)
   place:    setup +0.3 ps, hold +11.2 ps, utilization 85.0% (placement parasitics)
   repair:   worst slack max -202.72, min -85.90 on the stage's own report
   groute:   552 s; CUGR wire overflow 263 (2,333 nets after maze routing; 72 on top-route-17);
             134 nets leave their pins' box by more than 20 um; repair_design 228 buffers on
             110 nets; the first setup repair stopped on the global routes at once (RSZ-0074 on
             u_arbiter/net5705, at -260.0 ps) and the stage's repairs went on with placement
             parasitics: setup -385.9 ps on scan_out[67] left, hold repair 40 buffers (RSZ-0064,
             -116.0 ps on u_slice7/fp_valid), 22 GRT-0304 lines
   reroute:  85 s; overflow 882; 104 detoured nets given corridors, 0 left; on the fresh global
             routes setup -538.5 ps (u_bist_control/bist_fail[64] D, a two-cycle path), hold
             -96.3 ps (u_bus_stage2/bc_data_out[105] D)
   droute:   pass 0 7,417 markers in 51 minutes (6,044 in about 40 minutes on top-route-17)

The groute stage took 552 s where top-route-17's took 6,724 s: its first setup repair stopped on
RSZ-0074 at once, so no repair ran on the global routes whose lost guides (GRT-0304) had made
top-route-17's repairs chase scan-enable pins for nearly two hours. The CUGR route has nearly
four times top-route-17's overflow from a placement of the same utilization; the cause is not
traced.

The droute stage ran its one round in 7,896 s (7,417, 617, 282, 17 markers) and left 17 markers
to the eco stage, which started at 19:08 UTC. On the extracted detailed route it read, before
its edits, worst setup -141.87 ps and worst hold -16.11 ps (both corners, functional mode). A
diagnostic reading of the same database and SPEF (OpenROAD's timer, SS, functional mode, one
thread; not a sign-off run) has the worst setup paths on input ports into ``u_slice7``, each
behind hold cells that the earlier stages put on the port:

.. code-block:: text

   u_slice7/scan_in[6]    -141.9 ps  scan_in[62], hold13099, hold10598 (HB4xp67), input1048,
                                     hold10599 (HB4xp67): 326 ps in the three hold cells
   u_slice7/fp_data[49]   -136.5 ps
   u_slice7/scan_in[7]    -125.5 ps
   u_slice6/scan_in[7]    -112.2 ps
   tns                    -15,401 ps

The eco stage then swapped 817 cells to SLVT for setup and 190 after the test control flops, gave
261 endpoints a delay cell in round 0 (180 HB2xp67, 81 BUFx2) and 47 in round 1 (BUFx2), leaving
hold at -18.07 ps before routing, placed 507 cells anew and routed 964 changed nets, the 3,014
nets beside them and 347 nets in and beside the droute markers again. Its first routing round
went 5,922, 594, 426, 34, 13, 13, 4 markers over its passes (about 50 minutes for the first, whole-die
pass) and ended at 21:35 UTC with 4 markers, whose 2 nets lost their wires for a second round in
a session of its own, which was running when this record was written.

Left open by this record: the rest of the eco stage and every stage after it (hold_swap,
hold_trim, hold_fix, final, gds); the top's sign-off and own checks; the input paths above.
