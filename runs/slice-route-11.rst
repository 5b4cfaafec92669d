Slice of the mended RTL built from empty (slice-route-11, slice-signoff-10)
=========================================================================

The build folder held nothing at the start of this run: the databases of slice-route-10 and of
top-route-18 were gone. ``make route-slice`` then ``make abstract-slice`` (through the top's
``make route-top``) built the slice of 4c0c2d3 from synthesis in the main tree at 1561a65, whose
slice stages and their inputs are those of every later commit up to this record (the commits
between change only the top's stages, CI and records). Slice stages on 6 threads, droute on 14,
from 14:45 UTC on 2026-12-29, beside CI run ci-run8 for the first 39 minutes.

Flow
----

Stage times (s): synth 105, gplace 368, cts 94, repair 750, groute 672, droute 13,094, eco 89,
final 17, gds 12, abstract 162.

.. code-block:: text

   synth:    27,566 cells (as slice-route-9)
   place:    utilization 53.6%, setup wns 6.1 ps, hold wns 10.1 ps (placement parasitics)
   scan:     8 chains of 664 to 665 flops, 0 lockup latches
   cts:      31 clock leaf nets over 40 um split, 36 leaf buffers added, 85 moved among their
             sinks, 3 branch registers on leaves of their own
   repair:   worst slack max -20.65, min 5.41
   groute:   worst slack max -39.07, min 4.01
   droute:   markers after each pass 15413 2420 1693 52 3 3 0 (pass 0 47 min, pass 1 64 min)
   eco:      83 cells swapped to SLVT for setup, 13 slowed a flavor for hold, 2 clock leaf buffers
             to SLVT for hold and 2 for slew, 1 driver to SLVT for slew, 163 load cells of 1 net
             to RVT for slew; clk group's worst setup endpoint +10.69 ps, hold +1.29 ps
   abstract: mean register clock latency 277.3 ps over 5,317 registers (277.2 on slice-route-9)

The figures up to the groute stage equal slice-route-9's; the detailed route differs (15,518 markers
after its first pass there) and took 13,094 s against 12,485 s. The eco stage's log also prints
``worst slack max -865.50`` from ``report_worst_slack -max`` beside the clk group's +10.69 ps; the
path behind that line was not traced. A diagnostic session on the final database and the eco
stage's SPEF, with the flow's constraints (both corners, ``scan_en`` left free, one thread; not a
sign-off run), read a worst setup of -25.88 ps at SS on ``scan_en`` into
``u_fill/queue_fill_line[81]/SE`` through seven buffers, a path that sign-off's modes hold
constant by case analysis. Sign-off's slack check, below, passes in every mode and corner.

Sign-off (slice-signoff-10)
---------------------------

``signoff run signoff/tlb_slice.toml -j 4 --record`` (signoff 1.6d, 19:16 to 19:57 UTC, beside the
top's stages from placement to global routing):

.. code-block:: text

   SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   electrical: slew/func/FF 0 pins over; worst _1479_/B 0.3016 ns (at most 0.32)
   clocks:     slew/func/TT 40.789 ps (at most 60); port_skew/func/SS/clk 0.032871 ns
               (at most 0.04715)
   ir:         drop/VDD 0.26971 %, drop/VSS 0.37171 % (at most 0.6)
   figures:    synth_cells=27566 cell_area_um2=4530.4 power_mw=60.027 setup_slack_ns=0.010691
               hold_slack_ns=0.001292 wire_length_um=3.0397e+05

Slack through the fakeram macros and the power rest on their typical-only views and are
estimates. The top of this record (top-route-19) is built on this slice's abstract.

Own checks on the final database (20:00 to 20:24 UTC, beside the top's droute stage):

.. code-block:: text

   ir-bist-slice-11:     the functional load is heavier, 60.03 mW against 59.92 mW; worst drop
                         0.3717% against 0.3726% in BIST (limit 0.6%)
   scan-shift-slice-11:  SCAN SHIFT PASS: 8 chains, 5576 bits
   cell-mix-slice-11:    SLVT 14.9% of area, 18.3% of cells; hold 2,105 cells, 153.5 um2, 3.39%
   utilization-slice-11: 55.5% (cells 4,627.9 um2, macros 7,174.0 um2, core 21,252.1 um2)
