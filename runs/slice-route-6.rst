Slice layout with spread south pins (slice-route-6, slice-signoff-3)
=====================================================================

The slice of cd61f39 (the flow of cc1e00c: leaf clusters of 20 um, clock nets at double spacing
only, the broadcast and miss buses spread across the south edge) was built from synthesis to the
abstract with ``make abstract-slice FLOW_THREADS=14`` on a new machine, and signed off with
``signoff run signoff/tlb_slice.toml -j 5 --record``. slice-route-5 had stopped with the old
machine in its second detailed-route pass; this run repeats it from the start.

Flow
----

Stage times (s): synth 59, placement 118, cts 50, stitch 20, repair 113, groute 209,
droute 5,978, final 15, abstract 99.

.. code-block:: text

   flow: 8 chains of 658 to 659 flops, 0 lockup latches
   groute:  worst slack max -9.74   worst slack min -5.70   tns max -38.15   (worst of SS and FF)
   droute:  markers after each pass 15009 2570 1825 87 16 16 0
   abstract: flow: mean register clock latency 201.5 ps over 5268 registers

The double-width clock rule of slice-route-4 left 396 markers after twelve passes; with double
spacing alone the router reached 0 in seven passes (100 minutes on 14 threads).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL tlb_slice (not signed off): 23 passed; failed: ir, slack, electrical; open: clocks
   fail setup/func/SS: -0.005903 ns (at least 0), rst_n to u_replay/g_entry[4].g_slot[4].u_slot_gate/u_icg/ENA; 4 of 11470 endpoints miss
   fail slew/func/TT: 76.711 ps (at most 60), u_replay/g_entry[7].footprint_q[9]$_DFF_P_/CLK; 18 of 5268 pins over
   fail pending/*: nothing fails under the pending row tlb_slice:ir: remove the row
   fail pending/*: nothing fails under the pending row tlb_slice:electrical: remove the row
   figures: cell_area_um2=4419.6 wire_length_um=3.0301e+05 power_mw=59.888 setup_slack_ns=-0.005903 hold_slack_ns=0.002179

* IR drop is now within the slice's 0.6%: 0.27% on VDD (1.91 mV) and 0.27% on VSS, against
  0.669% on the grid of f1a2220. The denser M5 straps and the M6 pair under the top row of
  b4167ff did it. The ``ir`` and ``electrical`` checks failed only because their pending rows
  had nothing left to hold; the rows are removed.
* Data slew at SS is within 0.32 ns (slew repair after the timing repairs).
* Setup misses by 5.9 ps on four clock-gate enables of the replay slots, from ``rst_n``. The
  input budget is counted from the registers' clock latency (310 ps), while the clock gate's own
  clock arrives 123 ps earlier. New row in ``signoff/pending``.
* Clock-pin slew at TT is worse than at f1a2220: 76.7 ps on 18 pins against 66.4 ps on 5. The
  leaf clusters of 20 um did not help the gated replay-entry trees, whose clock gate drives its
  leaves directly. Row kept with the new figure.
* DRC, LVS (metal traced to the cells' pins; asap7 has no device-level deck), routing, gate-level
  simulation, equivalence, crossings, coverage and mutants pass. Power and IR rest on the
  typical-only fakeram views and are estimates.

Both misses need an ECO on the routed slice, which changes the views that the top of this pass
(top-route-4) was built from. They wait for the next layout pass.
