Slice power grid, clock leaves and slew
=======================================

The second sign-off run of the slice (layout of f1a2220, ``runs/slice-signoff.rst``) left three
items open: static drop on VDD, clock-pin slew at TT and data slew at SS. The top's gate-level
simulation also failed in the slice RTL. This record gives the cause of each, the fix and the
result of the next layout.

Static drop
-----------

.. code-block:: text

   fail drop/VDD: 0.66943 % (at most 0.6), 4.69 mV at delaybuf_2_clk (213.354, 83.97)

The worst cells were two clock buffers in the top row of the channel between banks 6 and 7. The
rails reach the M5 straps through single-cut stacks of V2 to V4 (17.2, 17.2 and 11.8 ohm in
sign-off's extraction), and there the nearest M6 pair stood 1.7 um below the row. To compare
grids on the same placement, the grid of the routed f1a2220 database was rebuilt with
``pdngen`` in a scratch copy and sign-off's ``ir`` check was run on each copy
(``signoff run --only ir`` with a scratch configuration that named the copy).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M5 at 2.7 um, M6 at 5.4 um (f1a2220)
     - 0.669%
     - 0.509%
   * - M5 at 2.7 um, M6 at 5.48 um (last pair under the top row)
     - 0.628%
     - passed
   * - M5 at 1.35 um, M6 at 5.4 um
     - 0.412%
     - 0.467%
   * - M5 at 1.8 um, M6 at 5.48 um
     - 0.274%
     - 0.277%

The slice now uses the last grid. Its M5 straps take 17% of M5 instead of 12%.

Clock-pin slew
--------------

.. code-block:: text

   fail slew/func/TT: 66.414 ps (at most 60), u_replay/g_entry[0].footprint_q[9]$_DFF_P_/CLK; 5 of 5268 pins over

The five pins hang on the small trees under the replay entries' clock gates. For such a net
(70 registers over 124.5 x 18.6 um) the tree builder did no sink clustering and stopped its
H-tree at regions of about 31 x 9 um with nine registers each. Timed at TT on sign-off's
parasitics, the leaf buffer of the worst pin drove 17.9 fF with 16.2 ps of slew, and the far
register saw 63.0 ps after 18.4 ps of wire. The wire's resistance set the slew, so every clock
net of the slice is now routed at twice the width and spacing on M4 to M6 (``clock_2w2s``).

Data slew
---------

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst u_replay/g_entry[6].u_entry_gate/u_icg/ENA 0.3391 ns (at most 0.32)

The global-route stage repaired slew first and timing after it, and the setup and hold repairs
changed the nets' loads. It now repairs slew once more after them, with a margin of 30%.

Gate-level simulation at the top
--------------------------------

.. code-block:: text

   %Error: slice_replay.sv:289: Assertion failed in bharal_tlb_tb.dut.u_u_slice2.u_replay.occupancy_bound

At the top, sign-off simulates the slices from their RTL inside the gate-level top, with every
register at a random or all-ones start. The slice's reset comes from the top's synchronous reset
synchronizer and pipeline, which read high for the first edges, and the assertion sampled the
queue's random count before any reset. Both slice assertions now hold only after the first reset
(``reset_seen``, left out of synthesis by ``ifndef SYNTHESIS``). The change is in simulation code
only, but it changes the slice RTL's content, so the slice was laid out again.

Layout of b4167ff
-----------------

The slice was laid out again with these changes. Global routing ended without overflow, at
-10.5 ps of setup in the flow's report (scan-enable pins, which the flow mode times at the
functional clock) and +2.2 ps of hold. Detailed routing with the wider clock wires converged
slowly: 19,363 router markers after the first pass, 3,987 after the second, 1,176 after the
fourth, 592 after the sixth and 399 after the twelfth, about 10 to 40 minutes a pass on 8
threads (the f1a2220 slice routed clean in 55 minutes). It had not finished when the session
ended, so the new grid, the clock slew and the data slew are not yet judged on a routed slice.
The slow convergence points at the double-width rule on every clock net. The next try should
give the rule only to the leaf nets under the clock gates, where the slew was missed.
