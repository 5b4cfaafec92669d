Slice pin slew closed by the eco stage (slice-route-10, slice-signoff-9)
=======================================================================

slice-route-9's layout (4c0c2d3, the tracker in grant order) failed sign-off on pin slew alone:
27 select pins of the BIST write-data mux ahead of the descriptor macro at up to 328 ps at FF
against 320 ps (slice-signoff-8). Their net, ``net4959``, is driven by the SLVT BUFx10
``place4960`` and has 163 loads, all SLVT AO21 pins B, in a 6 x 9 um patch (108 to 129 fF). The
paths through it start at ``u_bist/mem_data`` and end at the macro's ``wd_in`` pins with 160 ps
of setup slack at SS and 171 ps of hold slack at FF, and no slice port reaches it. This record
covers two eco stages run again on slice-route-9's droute database (stages before eco unchanged),
and sign-off of the second.

slice-eco-split-1 (stopped)
---------------------------

An eco stage that split the net with a second BUFx10 fed from ``place4960``'s input, placed at
the centre of the 82 loads furthest from the driver (legalized 0.6 um away), and routed the three
changed nets again with an incremental global route and the rounds of
``flow/bharal_tlb/eco_route.tcl``, was run on 6 threads beside the top's global route. Its
detailed route's first pass reached 10% after 6 min 38 s and 20% after 18 min (the slice's first
detailed route reached 20% in 1 min 43 s on 14 threads), so it was stopped and not committed.

slice-route-10 (8eb6267)
------------------------

The eco stage now swaps the load cells of a net that stays over 300 ps with its driver in SLVT
to RVT, each kept only where setup through it keeps ``ECO_MARGIN_PS`` (6 ps). AO21x2's pin B
carries 0.64 fF at FF in RVT against 0.69 fF in SLVT. No cell moves and no wire changes.

.. code-block:: text

   eco:      flow: 69 cells swapped to SLVT for setup
             flow: 13 cells slowed a flavor for hold
             flow: 2 clock leaf buffers swapped to SLVT for hold
             flow: 2 clock leaf buffers swapped to SLVT for slew
             flow: 1 drivers swapped to SLVT for slew
             flow: 163 load cells of 1 nets still over the slew limit swapped to RVT
   stages:   eco 138 s, final 30 s, gds 17 s, abstract 254 s

Timing of the eco database in a fresh OpenROAD session on its extracted wires (functional mode,
both corners): setup +11.07 ps, hold +1.26 ps, the worst pin of the net 301.6 ps at FF. The
abstract's LEF, its slow, typical and fast Liberty views and its latency file are byte for byte
those of slice-route-9, so the top's stages built on slice-route-9's abstract stand.

Sign-off (slice-signoff-9)
--------------------------

``signoff run signoff/tlb_slice.toml -j 6 --record`` (signoff 1.6d, 04:25 to 04:51 UTC, beside
the top's global route):

.. code-block:: text

   SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   electrical: slew/func/FF 0 pins over; worst _1479_/B 0.3016 ns (at most 0.32)
   clocks:     slew/func/TT 40.8 ps (at most 60); port_skew/func/SS/clk 0.03262 ns
               (at most 0.04715)
   ir:         drop/VDD 0.26971 %, drop/VSS 0.37171 % (at most 0.6)
   figures:    synth_cells=27566 cell_area_um2=4530.4 power_mw=60.021 setup_slack_ns=0.01107
               hold_slack_ns=0.001264 wire_length_um=3.0397e+05

Slack (72 items), DRC (47 of 234 windows), LVS, routing, crossings, equivalence, gate-level
simulation, coverage, mutants and the rest pass. The power (60.02 mW) and IR figures rest on the
typical-only SRAM views and are estimates. The figures are in ``runs/signoff.csv``.

``make scan-shift-slice`` on the final netlist (scan-shift-slice-10): SCAN SHIFT PASS, 8 chains,
5,576 bits, 42 s.

``make ir-bist-slice`` on this layout (ir-bist-slice-10, signoff 1.6d, ``--only`` power and ir
in the BIST run): the functional load is now the heavier, 60.02 mW against 59.92 mW (estimates),
while the BIST load gives the larger drop, 0.3726% on VSS against 0.3717% (VDD 0.2706% against
0.2697%), both within 0.6%. On slice-route-9 the BIST load read 60.17 mW (ir-bist-slice-9);
this run's BIST macro power is 49.42 mW against 49.55 mW in the functional run. The cause of the
change from slice-route-9 was not traced.

Own checks on the final database (``CHECK_LEVELS=tlb_slice``): cell-mix-slice-10, SLVT 14.8%
of standard-cell area and 18.3% of cells, hold cells 3.39% of the area (2,105 cells, 153.5 um2);
utilization-slice-10, 55.5% (standard cells 4,627.9 um2 with taps, macros 7,174.0 um2, core
21,252.1 um2). Both pass.

The picture ``runs/slice-routed.png`` is of this layout.
