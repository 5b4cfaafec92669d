Slice of the mended RTL (slice-route-9, slice-signoff-8)
=======================================================

The slice of 4c0c2d3, whose tracker sends its requests in grant order (DD-1), was built from
synthesis to its abstract with ``make abstract-slice`` in the main tree (slice stages on 6
threads, droute on 14, beside CI runs and bench builds). The eco stage was changed twice on
the routed database and run again with the stages after it: 3267356 for hold and 35b8607 for
slew.

Flow
----

Stage times (s): synth 104, gplace 334, cts 73, repair 596, groute 589, droute 12,485, eco 80,
final 19, gds 14, abstract 208.

.. code-block:: text

   synth:    27,566 cells (27,163 on slice-route-8), u_tracker 4,919 cells and 723 flops
   place:    utilization 53.6%, setup wns 6.1 ps, hold wns 10.1 ps (placement parasitics)
   scan:     8 chains of 664 to 665 flops, 0 lockup latches
   cts:      flow: 31 clock leaf nets over 40 um split, 36 leaf buffers added, 85 moved among
             their sinks, 3 branch registers on leaves of their own
   repair:   worst slack max -20.65, min 5.41
   groute:   worst slack max -39.07, min 4.01
   droute:   markers after each pass 15518 2440 1733 59 13 13 0
   abstract: flow: mean register clock latency 277.2 ps over 5317 registers

The eco stage of the flow as it stood ended at setup +11.07 ps and hold -1.02 ps: two scan inputs
(``u_tile/tile_high[8]/SI``, ``u_tile/tile_entry[2]/SI``) fed from ``scan_in`` through two RVT
hold buffers and a BUFx4, so no Vt swap on the path could slow them. A slower capturing flop
did not help. Swapping each capturing flop's clock leaf buffer to SLVT did:

.. code-block:: text

   eco:      flow: 69 cells swapped to SLVT for setup
             flow: 13 cells slowed a flavor for hold
             flow: 2 clock leaf buffers swapped to SLVT for hold
             flow: 2 clock leaf buffers swapped to SLVT for slew
             flow: 1 drivers swapped to SLVT for slew
             worst slack max 11.07, min 1.26

The first sign-off run on that layout (slice-signoff-8a, stopped when the slew fault was seen)
passed slack, LVS, crossings, equivalence and power and failed electrical: 19 pins at SS and 31
at FF over 320 ps, worst 332 ps at FF, all loads of one BUFx10 (LVT) that drives 163 pins in a
6 x 9 um patch. The eco stage now swaps the drivers of pins over 300 ps to SLVT (one driver).

Sign-off
--------

``signoff run signoff/tlb_slice.toml -j 6`` on the final layout, signoff 1.6d (slice-signoff-8):

.. code-block:: text

   SIGNOFF FAIL tlb_slice (not signed off): 28 passed; failed: electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   21 of 25 items passed
         fail slew/func/FF: 27 pins over; worst _1479_/B 0.328 ns (at most 0.32)
         (the same in bist, shift and capture at FF; SS passes)
   figures: synth_cells=27566 cell_area_um2=4530.4 power_mw=60.024 setup_slack_ns=0.01107
            hold_slack_ns=0.001264

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-7 (slice-route-8)
     - slice-signoff-8 (slice-route-9)
   * - Setup, hold at SS and FF
     - +11.9 ps, +1.3 ps
     - +11.1 ps, +1.3 ps
   * - Clock-pin slew at TT
     - 33.9 ps
     - 40.8 ps
   * - Port-register skew
     - 42.9 ps
     - 32.6 ps
   * - Pin slew at FF (limit 320 ps)
     - passed
     - 328 ps on 27 pins, one net
   * - Cell area
     - 4,476.4 um2
     - 4,530.4 um2
   * - Power (estimate, typical-only SRAM views)
     - 60.0 mW
     - 60.0 mW
   * - IR drop
     - 0.28%
     - 0.37%

DRC, LVS, routing, crossings, equivalence, gate-level simulation, coverage and the rest pass.

``make ir-bist-slice`` on this layout (ir-bist-slice-9): the BIST load is the heavier, 60.17 mW
against 60.02 mW (estimates), with a worst drop of 0.3726% against 0.3717%, within 0.6% on both
rails.
The SLVT driver took the worst pin from 332 to 328 ps at FF and cleared SS, where 325 ps had
failed. The net (163 loads in a 6 x 9 um patch, driven from a BUFx10) needs a stronger driver
or a split, which a Vt swap cannot give and the slice's eco stage, unlike the top's, cannot
place and route; the repair stage before routing leaves it no margin. Not done in this run.
The slice is not signed off.

A build of the top on this slice's abstract (top-route-16) was started with the committed flow
and stopped in its global route to free the cores for sign-off: placement read setup +2.7 ps and
hold +11.0 ps on placement parasitics, the repair stage's report on global routes read -221.8 ps
and -75.4 ps (the GRT-0304 reading that the README lists as open), and the groute stage's first
global route ended with wire overflow 72 (1,009 nets after maze routing) before the stage was
stopped. Nothing of it is signed off. ``make check-floorplan-top`` on its placed database
(check-floorplan-top-16): 5 passed, 1 failed, ``FAIL pin-side: 128 pins misplaced``, the scan
pins ``scan_in[63:0]`` and ``scan_out[63:0]`` on the west side where the check now wants the
south; utilization 85.0%, channels of 9.984 to 9.992 um, the column, layers and bumps pass.
