Slice with the clock stage of 1fd55de (slice-route-8, slice-signoff-7)
======================================================================

The slice of 295fc59 was built from synthesis to its abstract in a separate work tree with
``make abstract-slice FLOW_THREADS=6`` and signed off in every mode with
``signoff run signoff/tlb_slice.toml -j 6 --record`` after its databases were moved into the main
tree (slice-signoff-7). Against slice-route-7 the only change is the clock stage's leaf rules of
1fd55de: a narrow leaf whose buffer stands apart moves among its registers, and a register on a
branch net gets a leaf of its own.

Flow
----

Stage times (s): gplace 144, cts 49, repair 180, groute 321, droute 10,940 (on 6 threads,
against 6,150 on 10 for slice-route-7), eco 56, abstract 113.

.. code-block:: text

   cts:      flow: 25 clock leaf nets over 40 um split, 27 leaf buffers added, 69 moved among their
             sinks, 1 branch registers on leaves of their own
   repair:   worst slack max -30.72 (flow mode, scan enable at the core clock), min 7.85
   droute:   markers after each pass 15247 2517 1909 75 11 7 7 0
   eco:      flow: 58 cells swapped to SLVT for setup, 4 cells slowed a flavor for hold,
             2 clock leaf buffers swapped to SLVT for slew; worst slack max 11.87, min 1.35
   abstract: flow: mean register clock latency 291.2 ps over 5268 registers

The abstract's pins are those of slice-route-7; its obstructions reach 84.947 um instead of
84.911 um.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.011868 hold_slack_ns=0.001349 power_mw=59.982 cell_area_um2=4476.4
            die_area_um2=21675 clock_slew_ps=33.9 port_skew_ns=0.0429 ir_drop_pct=0.280
            utilisation_pct=55.28 router_violations=0 drc_violations=0

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-6 (slice-route-7)
     - slice-signoff-7 (slice-route-8)
   * - Clock-pin slew at TT
     - 64.2 ps on 11 pins (limit 60)
     - 33.9 ps
   * - Port-register skew at SS
     - 72.5 ps (``u_fill/write_data[56]``)
     - 42.9 ps (limit 47.2)
   * - Setup, hold at SS
     - +17.7 ps, +3.0 ps
     - +11.9 ps, +1.3 ps
   * - Power (estimate, typical-only SRAM views)
     - 60.0 mW
     - 60.0 mW
   * - IR drop
     - 0.27%
     - 0.28%

The slice is signed off. Its hold slack of 1.3 ps leaves no margin for the 4 to 6 ps by which
hold inside a block reads worse in flat timing.
