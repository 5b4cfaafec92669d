Slice with split clock leaves, an early reset feed and spread side pins (slice-route-7)
=======================================================================================

The slice of 78d3698 was built from synthesis with ``make abstract-slice FLOW_THREADS=10``. Its
flow differs from slice-route-6 (``runs/slice-route-6.rst``) in three places:

* clock leaves whose sinks span more than 40 um (half-perimeter) are split after the tree, each
  group of sinks on a copy of the leaf buffer driven from the same net (33 leaves split, 33
  buffers added on the placed slice);
* the 27 clock-gate enable inputs that ``rst_n`` reached through four buffers hang on a buffer of
  their own, fed from the port's first buffer;
* the 66 footprint pins (west) and 213 result pins (east) are spread over the slice's height,
  1.26 and 0.39 um apart, in place of groups packed at two tracks.

The views are written with the extracted parasitics read back (ca7646d). Without them the views
of slice-route-6 gave a mean register latency of 201.5 ps; this layout's is 293.6 ps.

Flow
----

Stage times (s): cts 33, stitch 12, repair 205, groute 1,323, droute 6,231, final 14,
abstract 107 (10 threads, with other runs on the machine).

.. code-block:: text

   flow: 33 clock leaf nets over 40 um split, 33 leaf buffers added
   flow: 27 clock-gate enable inputs moved from the end of the buffer chain of net357 to enable_feed_0
   repair:  worst slack max -30.72   worst slack min 7.92   (flow mode, worst of SS and FF)
   groute:  worst slack max -27.86   worst slack min -1.16
   droute:  markers after each pass 14655 2501 1987 ... 1 0
   abstract: flow: mean register clock latency 293.6 ps over 5268 registers

The flow's own mode times the scan enable at the functional clock, and its worst paths end on
the replay slots' SE pins (-27.9 ps at global route). Sign-off holds the scan enable by case
analysis, so those paths are timed only at the top, in jtag mode.

Sign-off of the routed layout (slice-signoff-4)
-----------------------------------------------

.. code-block:: text

   error run: yosys exited with 1: final.v:37681: ERROR: Cannot add cell `\enable_feed_0' because a signal with the same name was already created
   fail setup/func/SS: -0.003232 ns, u_replay/head[1]$_SDFFE_PN0P_/QN to u_result/res_data[30]$_SDFF_PN0_/D
   fail hold/func/FF: -0.000167 ns, fp_data[2] to u_front/in_footprint[2]$_DFF_P_/D
   fail port_skew/func/SS/clk: 0.072472 ns (at most 0.04715), u_fill/write_data[56]$_DFF_P_/CLK
   fail slew/func/TT: 64.226 ps (at most 60), u_replay/g_entry[5].footprint_q[9]$_DFF_P_/CLK; 11 of 5268 pins over

The enable feed's net had the name of its buffer, and the netlist could not be read, so
gate-level simulation, equivalence, structure, crossings, power and IR failed with it. The
``rst_n`` gate enables and the replay-entry slew of slice-signoff-3 (-5.9 ps, 76.7 ps on 18
pins) are gone or smaller.

ECO stage
---------

An ECO stage now runs on the routed database (``flow/tlb_slice/eco.tcl``): it renames nets that
share an instance's name, and in the functional mode, on extracted parasitics, swaps path cells
to SLVT for setup and one cell a flavor slower for hold, to a margin of 6 ps, and puts leaf
buffers whose registers see more than 80 ps at SS on SLVT. Flavors share their layout, so no wire
moves. On this layout it swapped 41 cells for setup and 2 for hold, and 2 leaf buffers.

The first version extracted in the same session and saved the database after it. Sign-off of
that (slice-signoff-5) found the router's patches gone: 3 M2 wires of the database missing from
the GDS, 16,319 M2 minimum-area markers and V1 enclosure errors in DRC. The extraction now runs
in a session of its own. slice-signoff-5 also showed the slack rows passing and the port skew at
78 ps, because a branch buffer of the fill data gate, which drives ``u_fill/write_data[56]``
directly, had been swapped as well; only leaf buffers are swapped now.

Sign-off after the ECO (slice-signoff-6)
----------------------------------------

.. code-block:: text

   SIGNOFF FAIL tlb_slice (not signed off): 27 passed; failed: clocks
   figures: die_area_um2=21675 cell_area_um2=4491.3 power_mw=59.999 setup_slack_ns=0.017725 hold_slack_ns=0.002991
   fail port_skew/func/SS/clk: 0.072472 ns (at most 0.04715), u_fill/write_data[56]$_DFF_P_/CLK at 0.2496, mean 0.3221; 1 of 886 port registers over
   fail slew/func/TT: 64.226 ps (at most 60), u_replay/g_entry[5].footprint_q[9]$_DFF_P_/CLK; 11 of 5268 pins over

Setup (+17.7 ps), hold (+3.0 ps), LVS, DRC, routing, gate-level simulation, equivalence,
crossings, power (60.0 mW, an estimate on typical-only SRAM views) and IR pass. The two clock
misses have their causes in the tree builder's placement of leaves:

* The 11 slow pins are registers of replay-entry leaves whose buffer stands about 45 um away,
  beside a dummy load, although the registers lie within 17 um of each other. The leaf split
  looks only at the span of the sinks, so it left them alone; 11 leaves have a register more
  than 30 um from their buffer.
* ``u_fill/write_data[56]`` hangs on a branch net of the fill data gate beside the leaf buffers,
  so it is one buffer ahead of the gate's other registers.
