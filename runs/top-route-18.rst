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
