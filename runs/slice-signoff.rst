Slice sign-off runs
===================

The slice was taken to GDS twice and run through every check of
``signoff/tlb_slice.toml`` (all four modes, SS, TT and FF) each time.

First run
---------

The layout of b82dba5 (scan ports unbuffered, M5 supply columns at 5.4 um) failed six
checks:

.. code-block:: text

   FAIL  structure    fail listed: 1 [[allow]] names that match no finding: latch lockup_*
   FAIL  electrical   fail slew/func/SS: 20 pins over; worst u_fill/write_data[88]$_DFF_P_/SI 0.3449 ns (at most 0.32)
                      fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[5], scan_out[0], ...
   FAIL  slack        fail setup/func/SS: -0.001168 ns, rst_n to u_replay/g_entry[7].g_slot[4].u_slot_gate/u_icg/ENA
   FAIL  ir           fail drop/VDD: 1.3633 % (at most 0.6), 9.54 mV at clkbuf_leaf_0_clk (121.716, 83.97)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.073033 ns (at most 0.04715); 5 of 885 port registers over
                      fail slew/func/TT: 71.673 ps (at most 60); 10 of 5268 pins over
   ERROR record       runs/signoff.csv has no row for tlb_slice

The drop was 4 mV or less everywhere but the north rows of the channels between banks (9.5 mV
there). The M5 columns stood 5.4 um apart, and with the 2 um macro halos no column fell inside
an 8.3 um channel, so those rows were fed along their M1 and M2 rails only. The scan ports had
no buffer because the ports had no load when placement buffered the ports; the stitching stage
now adds one. The setup miss was 1.2 ps on a path that the flow's global-route estimate put at
+9 ps.

Fixes: M5 columns at 2.7 um, buffers on the scan ports, 10 ps more setup margin at global
route, a slew margin of 20% in ``repair_design``, leaf clusters of 12 sinks within 30 um, and
the lockup latch entry dropped because no slice chain has one.

Second run
----------

The layout of f1a2220 gave SIGNOFF OPEN: 25 checks pass and three stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, worst mode and corner
     - -1.2 ps
     - +11.4 ps
   * - Hold slack
     - +0.2 ps
     - +6.1 ps
   * - IR drop, VDD
     - 1.36%
     - 0.67% (limit 0.6%)
   * - Clock-pin slew at TT
     - 71.7 ps, 10 pins
     - 66.4 ps, 5 pins (limit 60)
   * - Data slew at SS
     - 0.345 ns, 20 pins
     - 0.339 ns, 4 pins (limit 0.32)
   * - Port registers off the mean clock arrival
     - 5 over 47 ps
     - none
   * - Power, workload
     - 59.4 mW
     - 59.8 mW (estimate: typical-only fakeram views and 2.5 mW per macro)

Other figures of the second run: 27,163 cells after synthesis, 4,386 um2 of standard cells
(sign-off's figure), wire length 297,230 um, DRC and LVS pass (the kit has no LVS deck, so
sign-off traced the GDS's metal to the cells' pins), gate-level simulation passes on the final
netlist, and 46,973 timed endpoints. The own checks on the same database give 14.4% of cell
area in SLVT (18.4% of cells), 1,915 hold cells in 139.6 um2 (3.2% of cell area) and 54.9%
utilization; the scan shift simulation of the final netlist passes on all eight chains (658 and
659 flops).

Still open: the VDD drop in the north row between banks 6 and 7, five clock pins under the
replay entries' clock gates and four data pins, which a new power grid and an ECO on the routed
slice would close. Both change the views that the top was built from, so they wait for the next
layout pass.
