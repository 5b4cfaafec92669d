Top of the mended RTL built again from empty (top-route-20)
===========================================================

The top of 6dae9e5 (all four mends of the top: DD-2, DD-3, DD-4 and DD-6), built from synthesis
by ``make route-top`` in the main tree at 69a090f (the flow of fabb432) on the abstract of
slice-route-12 (``runs/slice-route-12.rst``). Stages on 14 threads, from 10:58 UTC on
2026-12-31, beside the slice's sign-off and own checks up to global routing.

.. code-block:: text

   synth:    14,432 cells
   scan:     4,872 flops to scan flops, 142 excluded; 4 chains of 1,218 flops, 1 lockup latch
   place:    setup +0.3 ps, hold +11.2 ps, utilization 85.0% (placement parasitics)
   repair:   worst slack max -202.72, min -85.90 on the stage's own report
   groute:   488 s; CUGR wire overflow 263; 134 nets leave their pins' box by more than 20 um;
             repair_design 228 buffers on 110 nets; the first setup repair stopped on the global
             routes (RSZ-0074 on u_arbiter/net5705) and the stage's repairs went on with placement
             parasitics; 40 hold buffers (RSZ-0064); 22 GRT-0304 lines; on its report setup
             -358.08 ps, hold -3.61 ps
   reroute:  115 s; overflow 882; 104 detoured nets given corridors; on the fresh global routes
             setup -538.51 ps, hold -96.27 ps, tns -28.2 ns
   droute:   7,172 s, one round of four passes: 7,513, 668, 259, 2 markers (top-route-18: 7,417,
             617, 282, 17); the 2 go to the eco stage
   eco:      before its edits, on the extracted detailed route, worst setup -141.25 ps and worst
             hold -15.97 ps (both corners, functional mode; top-route-18 -141.87 and -16.11);
             814 cells swapped to SLVT for setup and 190 after the test control flops; delay
             cells at 261 endpoints in round 0 (178 HB2xp67, 83 BUFx2) and 49 in round 1
             (BUFx2), hold -18.03 ps before routing; then routing (running)

Stage times (s): synth 69, gplace 371, dplace 29, report 99, cts 304, stitch 31, repair 356,
groute 488, reroute 115, droute 7,172.

Up to the reroute stage every figure above equals top-route-18's, whose slice views were those of
slice-route-9; this slice's detailed route also began as slice-route-9's did (15,518 markers
after its first pass). The eco stage's worst setup before its edits is that of top-route-18 within 0.7 ps. A
diagnostic reading of the droute database with the eco stage's SPEF (OpenROAD's timer, SS,
functional mode, one thread; not a sign-off run) has the same paths as top-route-18: input ports
into ``u_slice7``, tns -15.3 ns.

.. code-block:: text

   u_slice7/scan_in[6]    -141.3 ps  scan_in[62]
   u_slice7/fp_data[49]   -135.9 ps  fp_data[497]
   u_slice7/fp_data[56]   -129.8 ps  fp_data[504]
   u_slice7/fp_data[59]   -125.8 ps  fp_data[507]
   u_slice7/scan_in[7]    -124.9 ps  scan_in[63]

   fp_data[497] to u_slice7/fp_data[49] at SS (ps):
   launch: clock network 777.5, input external delay 380.0, arrival at the port 1159.0
   cells:  hold13034 HB4xp67 105.5, hold10447 HB4xp67 109.8, input645 BUFx2 28.5,
           hold10448 HB4xp67 119.8; arrival 1522.7
   capture: u_slice7/clk at 389.8 (943.0 later), uncertainty -30.0, the slice view's
            setup time 84.1; required 1386.8

The three HB4xp67 hold cells on each of these ports take 335 ps at SS; without them the path
would arrive at about 1188 ps against 1387 ps required. The same reading with both corners has
hold on that path at +140.5 ps at FF (``u_slice7/clk`` at 280.7 ps, the slice view's hold time
96.4 ps, arrival 527.6 ps, of which 110.9 ps in the three hold cells), so on the detailed route
those cells are surplus to hold. ``fp_data[49]`` into ``u_slice0`` has one such cell and reads
setup +178.7 ps at SS and hold +37.7 ps at FF; ``u_slice0/clk`` is reached at 476.8 ps at SS and
308.3 ps at FF, ``u_slice7/clk`` at 389.8 and 280.7 ps. The eco stage swaps cells to SLVT for
setup and adds delay cells for hold, and removes none; the hold_trim stage after it removes hold
cells that flat timing in every mode at SS and FF finds surplus (574 on top-route-18). Why the
earlier stages' hold repair put three cells on these ports is not yet traced. The eco stage was routing when this record was written and ends with
the session; it runs again from its start on the droute database. The stages after it
(hold_swap, hold_trim, hold_fix, final, gds), the top's sign-off and its own checks have not
run.
