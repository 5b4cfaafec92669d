Slice of the mended RTL built again from empty (slice-route-12, slice-signoff-11)
=================================================================================

The build folder held no flow database at the start of this run: those of slice-route-11 and
top-route-19 were gone. ``make route-slice`` then ``make abstract-slice`` (through the top's
``make route-top``) built the slice of 4c0c2d3 from synthesis in the main tree at 69a090f, whose
slice stages and their inputs are those of slice-route-11. Slice stages on 6 threads, droute on
14, from 06:55 UTC on 2026-12-31, alone.

Flow
----

Stage times (s): synth 93, gplace 306, cts 85, repair 627, groute 589, droute 12,577, eco 100,
final 21, gds 13.

.. code-block:: text

   synth:    27,566 cells
   place:    utilization 53.6% (placement)
   scan:     8 chains, 5,317 scan flops, 0 excluded
   repair:   worst slack max -20.65, min 5.41 (as slice-route-11)
   groute:   worst slack max -39.07, min 4.01 (as slice-route-11)
   droute:   markers after each pass 15518 2440 1733 59 13 13 0 (slice-route-11: 15413 2420 1693
             52 3 3 0); 15,518 after the first pass, as on slice-route-9
   eco:      69 cells swapped to SLVT for setup, 13 slowed a flavor for hold, 2 clock leaf buffers
             to SLVT for hold and 2 for slew, 1 driver to SLVT for slew, 163 load cells of 1 net
             to RVT for slew; clk group's worst setup endpoint +11.07 ps, hold +1.26 ps

As on slice-route-11, the eco stage's log also prints ``worst slack max -865.49`` from
``report_worst_slack -max`` beside the clk group's figures; the path behind that line was not
traced on this run.

Sign-off (slice-signoff-11)
---------------------------

``signoff run signoff/tlb_slice.toml -j 4 --record`` (signoff 1.6d, 11:03 to about 11:45 UTC,
beside the top's stages from placement to global routing):

.. code-block:: text

   SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   electrical: slew/func/FF 0 pins over; worst _1479_/B 0.3016 ns (at most 0.32)
   clocks:     clock-pin slew 40.8 ps; port-register skew 32.6 ps
   ir:         drop/VDD 0.26971 %, drop/VSS 0.37171 % (at most 0.6)
   drc:        0 violations on 47 of the die's 234 windows
   figures:    synth_cells=27566 cell_area_um2=4530.4 power_mw=60.021 setup_slack_ns=0.01107
               hold_slack_ns=0.001264 wire_length_um=3.0397e+05

Slack through the fakeram macros and the power rest on their typical-only views and are
estimates. ``runs/signoff.csv`` holds this run's figures. The top of this record
(top-route-20) is built on this slice's abstract.

Own checks on the final database (beside the top's stages):

.. code-block:: text

   ir-bist-slice-12:     the functional load is heavier, 60.02 mW against 59.92 mW; worst drop
                         0.3717% against 0.3726% in BIST (limit 0.6%)
   scan-shift-slice-12:  SCAN SHIFT PASS: 8 chains, 5576 bits
   cell-mix-slice-12:    SLVT 14.8% of area, 18.3% of cells; hold 2,105 cells, 153.5 um2, 3.39%
   utilization-slice-12: 55.5% (cells 4,627.9 um2, macros 7,174.0 um2, core 21,252.1 um2)
