Chip integration
================

Bharal-TLB, the sparse volume texture translation unit, is a hard block of
265 x 791 um in ASAP7. It holds eight identical translation slices (``tlb_slice``,
instances ``u_slice0`` to ``u_slice7``) in one column, slice 0 at the south,
and the top level ``bharal_tlb`` around them with the AXI4-Lite control port,
the miss arbiter with its L2 read port, and a JTAG TAP with memory BIST. It is
fed from a bump array directly above it and connects to the chip through pins
on its west, east and south edges. This guide tells you how to place, supply,
clock, reset and test the unit. Its ports, registers and results are specified
in the interface specification (Bharal-TLB interface), and its timing
constraints in Timing constraints.

The design is not signed off (see Open items). The slice is: slice-route-8
gives SIGNOFF PASS in slice-signoff-7. Figures from the top come from
top-route-8, built on the slice of slice-route-8 and signed off in
top-signoff-10 (after its ECO, hold_swap and hold_fix stages; top-signoff-8
and top-signoff-9 on the earlier stages). The outline, pins and grid described here are those of
top-route-8; the pins and outline are those of top-route-6 as well.

Outline and pins
----------------

The outline follows from the slice outline of 255 x 85 um. Strips of 5 um on
the west and east sides give the width of 265 um. The 30 um south strip, a
10 um channel below each slice and the eight slices give 790 um, and 1 um
above slice 7 leaves room for the core margin. These are settings of the top's
flow (``DIE_WIDTH``, ``DIE_HEIGHT``, ``SOUTH_STRIP``, ``SIDE_STRIP``,
``CHANNEL``). Each slice stands at x = 5 um, snapped onto the routing tracks,
at the heights below. Coordinates in this guide are measured from the unit's
south-west corner.

.. list-table:: Slice positions
   :header-rows: 1

   * - Slice
     - y (um)
     - Slice
     - y (um)
   * - 0
     - 40 to 125
     - 4
     - 420 to 505
   * - 1
     - 135 to 220
     - 5
     - 515 to 600
   * - 2
     - 230 to 315
     - 6
     - 610 to 695
   * - 3
     - 325 to 410
     - 7
     - 705 to 790

The footprint ports of slice ``s`` (``fp_valid[s]``, ``fp_ready[s]`` and
``fp_data[64*s+63:64*s]``) are on the west edge, and its result ports
(``res_valid[s]`` and ``res_data[212*s+211:212*s]``) are on the east edge.
Each of these pins is placed on the M4 track nearest to the slice pin that it
feeds. It therefore lies within its slice's height and runs straight through
one buffer in the side strip. The scan ports of slice ``s``
(``scan_in[8*s+7:8*s]`` and ``scan_out[8*s+7:8*s]``) are also on the west edge
on M4, at the height of the slice's scan pins on its south edge.

All other ports are on the south edge on M5, in these groups (x from the west
edge):

* JTAG and the top's scan chains (``tck``, ``tms``, ``tdi``, ``tdo``,
  ``trst_n``, ``scan_in[67:64]``, ``scan_out[67:64]``) from 1 to 72.5 um.
* L2 read port (``l2_*``) from 74.5 to 127.5 um.
* ``clk``, ``ctl_clk``, ``rst_n`` and ``axil_aresetn``, in that order, 2.016 um
  apart and centred on the middle of the edge (132.5 um).
* The rest of the control port (``axil_*``) from 137.5 to 264 um.

.. list-table:: Port groups (2,781 signal ports)
   :header-rows: 1

   * - Ports
     - Direction
     - Width
     - Side
     - Layer
     - Clock
   * - ``fp_valid``, ``fp_data``
     - in
     - 8, 512
     - west
     - M4
     - ``clk``
   * - ``fp_ready``
     - out
     - 8
     - west
     - M4
     - ``clk``
   * - ``res_valid``, ``res_data``
     - out
     - 8, 1,696
     - east
     - M4
     - ``clk``
   * - ``scan_in[63:0]``, ``scan_out[63:0]``
     - in, out
     - 64, 64
     - west
     - M4
     - ``clk``
   * - ``l2_req_valid``, ``l2_req_addr``, ``l2_req_id``
     - out
     - 1, 35, 6
     - south
     - M5
     - ``clk``
   * - ``l2_req_ready``, ``l2_rsp_valid``, ``l2_rsp_id``, ``l2_rsp_data``
     - in
     - 1, 1, 6, 256
     - south
     - M5
     - ``clk``
   * - ``axil_*`` inputs (valids, ``bready``, ``rready``, addresses, data,
       strobes)
     - in
     - 57 bits
     - south
     - M5
     - ``ctl_clk``
   * - ``axil_*`` outputs (readies, ``bvalid``, ``rvalid``, responses, read
       data)
     - out
     - 41 bits
     - south
     - M5
     - ``ctl_clk``
   * - ``clk``, ``ctl_clk``, ``tck``
     - in
     - 1 each
     - south
     - M5
     - clocks
   * - ``rst_n``, ``axil_aresetn``, ``trst_n``
     - in
     - 1 each
     - south
     - M5
     - asynchronous
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1 each
     - south
     - M5
     - ``tck``
   * - ``scan_in[67:64]``, ``scan_out[67:64]``
     - in, out
     - 4, 4
     - south
     - M5
     - ``clk``

Routing layers and keep-outs
----------------------------

The slices route signals and supply on M1 to M6. The top routes signals on M2
to M7 and clocks on M4 to M7, and the broadcast bus crosses the column on M7,
the only signal layer above the slices. The top's supply grid has rails on M1
and M2, straps on M5 and M6 in the strips and channels, M7 straps over the
whole column down to the slices' M6 pins, and a mesh on M8 and M9 under the
bumps (1.8 um straps on a 10 um pitch for each net, settings ``MESH_WIDTH`` and
``MESH_PITCH``).

The unit therefore occupies all nine metal layers of the kit over its outline.
For the chip this means:

* No chip signal may be routed over the unit. Route round it and reach it only
  at its edge pins.
* The chip's supply grid stops at the outline. M8 and M9 over the unit belong
  to its mesh, and the unit takes its supply from the bumps above it (see
  Supply and bumps).

Inside the outline the top keeps a halo of 1 um round each slice, and each
slice keeps 2 um round its macros. The flow sets no keep-out outside the
outline. Take it from your placement rules. The port budgets assume each input
driven by ``BUFx4_ASAP7_75t_R`` and 5 fF of load on each output. Place your
drivers and receivers close to the pins, at the slice heights above.

Supply and bumps
----------------

The unit has one supply domain with the nets ``VDD`` and ``VSS``, and it is
fed at its M9 straps under the bumps. The bump map script
(``scripts/bump_map.tcl``) lays the array out from the die with the
specification's 50 um pitch and 16 um pads, VDD and VSS alternating in both
directions, centred on the die, with as many columns and rows as fit with each
pad inside the die. On the 265 x 791 um die that is 5 columns and 16 rows, 80
bumps, 40 a net.

.. list-table:: Bump map
   :header-rows: 1

   * - Item
     - Value
   * - Columns (bump centres, x)
     - 32.5, 82.5, 132.5, 182.5 and 232.5 um
   * - Rows (bump centres, y)
     - 20.5 um and every 50 um up to 770.5 um
   * - Net
     - VDD where the column and row numbers (from 0) add up to an even
       number, VSS where odd. The bump at 32.5, 20.5 um is VDD.
   * - Pad
     - 16 um

The top's power stage places the M9 straps from the same map and stops if a
bump has no M9 strap of its net under its pad. It also writes the supply
points for the sign-off command's IR analysis from the map, and a check holds
the sign-off configuration to them. You must place the unit so that its bumps
fall on sites of the chip's bump array with the same nets.

The unit drew 489.7 mW on the full-rate all-hit workload at TT in
top-signoff-4, of which 479.1 mW are the eight slices, each counted at the
59.9 mW of slice-signoff-3. The figure is an estimate (see Estimates). At the
kit's typical supply of 0.7 V that is about 700 mA, or 17.5 mA on each of the
40 bumps of a net, and about 86 mA for each slice.

The specification's static IR limit is 3% per rail at 1.25 times the heavier
of the full-rate workload and BIST on all macros. Because drop is linear in
load, this is 2.4% at the workload's power. The design specification
(Bharal-TLB design specification, Power) splits it as 0.6% inside a slice and
1.8% from bump to slice pin at the top, which is 12.6 mV of 0.7 V. The whole
limit is therefore spent inside the unit, from the bump to the cell. The
design documents state no share for the chip. The drop in the package and in
the chip's supply above the bumps is yours, and you must budget it apart from
the unit's limit.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - Slice
     - 0.6%
     - 0.28% on VDD and on VSS
     - slice-signoff-7
   * - Top, bump to slice pin, sign-off's model
     - 1.8%
     - 3.48% on VDD, 3.46% on VSS, with each slice's whole current at the
       centre of its pin shapes
     - top-signoff-10
   * - Top, bump to slice pin, current spread over the slice's pins
     - 1.8%
     - 1.189% on VDD, 1.305% on VSS
     - ``make ir-spread`` on top-signoff-10
   * - Top at the BIST load, current spread over the slice's pins
     - 1.8%
     - 1.190% on VDD, 1.305% on VSS (490.3 mW; the functional load, 490.5 mW, is the
       heavier)
     - ``make ir-bist-top`` and ``make ir-spread`` at the BIST load on top-route-8
       (ir-bist-top-13, ir-spread-bist-13)

The design specification estimates the mesh at about 8 mV (1.1%) from bump to
slice pin. With the slices' current spread over their pins, top-route-8 reads
8.33 mV on VDD and 9.14 mV on VSS at its worst nodes. On top-route-6 the top
row of each channel had a VSS rail that no strap reached, and read 20.0 mV;
the grid of top-route-8 stops 0.5 um from the slices and gives that rail its
via (``runs/top-route-8.rst``). These figures rest on the power of the
workload, which rests on typical-only SRAM views, and are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func, bist and jtag
     - Period in shift and capture
     - Relation
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - core clock of the top and all slices
   * - ``ctl_clk``
     - 1,886 ps (``clk`` divided by two)
     - 10 ns (``clk`` divided by one)
     - divided from ``clk`` outside the unit, rising edges aligned with
       rising edges of ``clk`` at the pins
   * - ``tck``
     - 40 ns
     - 40 ns
     - asynchronous to ``clk`` and ``ctl_clk``

The constraints declare ``ctl_clk`` as a clock generated from the ``clk``
port, divided by two in the functional modes and by one in shift and capture,
and time the paths between the two as synchronous. You must therefore derive
``ctl_clk`` from ``clk`` and align their rising edges at the pins within the
clock uncertainty (30 ps for setup and 10 ps for hold). In shift and capture
the tester drives both pins with one 10 ns clock. Paths between ``tck`` and
``clk`` pass synchronizers and are bounded to 943 ps with no hold check.

The port budgets count from the mean clock arrival at the unit's registers, not
from the clock pin. Your clock tree must therefore be balanced to the unit's
registers rather than to its pin, and the clock must reach the unit's ``clk``
pin earlier than your registers by the unit's insertion delay. In top-route-4
the top's clock tree was balanced to a target of 796.5 ps at SS (top-route-6),
which includes the slices' mean register latency at SS measured on the routed
slice: 293.6 ps on slice-route-7, 291.2 ps on slice-route-8. Sign-off measured a
mean arrival of 772.2 ps at the top's ``clk`` registers at SS, 572.5 ps at TT
and 455.2 ps at FF (top-signoff-7).

.. list-table:: Port budgets at the unit's pins (maximum, from the registers' mean clock arrival)
   :header-rows: 1

   * - Ports
     - Clock
     - Func, bist and jtag
     - Share of the period
     - Shift and capture
   * - ``fp_valid``, ``fp_data``
     - ``clk``
     - 380 ps input
     - 40.3%
     - 4,000 ps (40%)
   * - ``fp_ready``, ``res_valid``, ``res_data``
     - ``clk``
     - 425 ps output
     - 45.1%
     - 4,000 ps (40%)
   * - ``l2_*``
     - ``clk``
     - 510 ps input and output
     - 54.1%
     - 4,000 ps (40%)
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 377.2 ps input and output
     - 40%
     - 4,000 ps (40%)
   * - ``axil_*`` except ``axil_aresetn``
     - ``ctl_clk``
     - 940 ps input and output
     - 49.8% of 1,886 ps
     - 4,000 ps (40% of 10 ns)
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16,000 ps input and output
     - 40%
     - 16,000 ps (40%)

An input budget is the part of the cycle that your logic and wire may take
before the pin. An output budget is the part that the unit leaves to your
logic and wire after the pin, including the setup of your register. The
minimum delay is 0 on all ports, and the unit closes hold at its pins with no
delay outside. ``tdo`` is launched on the falling edge of ``tck``, and its
output budget counts from the rising edge. The three resets have no budget.
Their wires inside the unit are bounded to 943 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - Minimum assertion
   * - ``rst_n``
     - ``clk``
     - Two stages on ``clk`` in the south strip, then one register for the top
       logic and slices 0 and 1, and a second, fed from the first, for slices
       2 to 7, which leave reset one cycle later. Each channel stage registers
       its reset once more.
     - 8 ``clk`` cycles with ``clk`` running
   * - ``axil_aresetn``
     - ``ctl_clk``
     - Two stages on ``ctl_clk``, then one register
     - 4 ``ctl_clk`` cycles with ``ctl_clk`` running
   * - ``trst_n``
     - TAP (``tck``)
     - None. It clears the TAP's registers directly, as IEEE 1149.1 allows.
     - 40 ns

All three are active low and asynchronous. Each resets only its domain, and no
port accepts a transfer while the logic behind it is in reset.

``rst_n`` resets the slices, the miss arbiter, the broadcast bus, the
operation sequencer and the BIST controller. Footprints in flight and their
results are lost, and ``res_valid`` is low from the eighth ``clk`` edge after
``rst_n`` falls. Descriptors are lost as well. After release each slice clears
its macros, which takes at most 300 ``clk`` cycles from the first edge at which
its reset is high, and only then raises ``fp_ready``. Software must then
commit the descriptors again. The L2 fabric must be reset with the core. No L2
response may be outstanding when ``rst_n`` rises, and none may arrive while it
is low. A COMMIT or INVALIDATE that ``rst_n`` cuts off completes with SLVERR
once the core is out of reset.

``axil_aresetn`` alone resets the control port and the descriptor staging
register. An operation that the port had started goes on in the core to its
end, and its write response is dropped. The write channel accepts no write
until that operation has ended. The operation writes the descriptor word that
was staged when it was accepted, although the reset clears the staging
register (Protocol models, Rules that the models forced, rule 13).

``trst_n`` resets the TAP and sets the test control register to functional
mode. If the unit was in BIST mode, a March run in progress stops at the end of
its current operation, and the slices clear their macros and drop all
descriptors as when BIST mode ends. Reaching Test-Logic-Reset through ``tms``
has the same effect. Release ``trst_n`` with ``tms`` high, so that the
controller stays in Test-Logic-Reset whatever the phase of ``tck``.

In shift and capture, hold ``rst_n`` and ``axil_aresetn`` steady while the
clocks pulse. The synchronizer flops are on the scan chains.

Test access
-----------

The TAP follows IEEE 1149.1. Its instruction register is 4 bits and captures
``0001``, ``tdo`` changes on the falling edge of ``tck``, and there is no
boundary register. The TAP and the test control register are not on the scan
chains, because they hold the test configuration while the chains shift.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, device ID ``0x1B71B001``, selected after reset
   * - 0010
     - TEST_CTRL
     - 2 bits, the test control register. Capture-DR loads the value in force.
   * - 0011
     - BIST_START
     - 1 bit. Update-DR with a 1 starts a March run when the mode is BIST.
   * - 0100
     - BIST_STATUS
     - 73 bits, loaded in Capture-DR
   * - all others
     - BYPASS
     - 1 bit

.. list-table:: Test control register
   :header-rows: 1

   * - Value
     - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - 00
     - func
     - 0
     - 0
     - Normal operation, the value after a TAP reset
   * - 01
     - shift
     - 1
     - 1
     - The scan chains shift
   * - 10
     - capture
     - 1
     - 0
     - One capture for each ``clk`` pulse
   * - 11
     - bist
     - 0
     - 0
     - Footprint input stopped, macros under the BIST engines

The new value takes effect at Update-DR, on the falling edge of ``tck``.
``test_mode`` and ``scan_en`` are not pins of the unit. The register drives
them inside, and sign-off times each mode with its value held at the
register's outputs. The constraints check the value that reaches
``test_mode`` and ``scan_en`` at each slice against the table above.

Scan
~~~~

Every functional flop outside the TAP is a scan flop. The unit has 68 chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Flops a chain
     - Lockup latches
     - Run
   * - ``8*s`` to ``8*s+7``, through slice ``s``
     - ``scan_in[8*s+7:8*s]``, ``scan_out[8*s+7:8*s]``, west edge beside
       slice ``s``
     - 658 or 659
     - none
     - slice-route-6
   * - 64 to 67, through the top
     - ``scan_in[67:64]``, ``scan_out[67:64]``, south edge
     - 1,218
     - one, on chain 64, where it passes from ``ctl_clk`` to ``clk``
     - top-route-4

A slice chain runs from its top ``scan_in`` port through top buffers into the
slice and back out to its ``scan_out`` port, with no top flop in between. The
flow's stitching stage writes the order of each level's chains to
``scan_chains.txt`` (one line a chain with its index, ports, flops and lockup
latches), which your patterns need.

A test runs as follows. The test control register may be changed only while
``clk`` and ``ctl_clk`` are stopped.

1. With ``clk`` and ``ctl_clk`` stopped, write 01 (shift) into TEST_CTRL
   through the TAP.
2. Drive ``clk`` and ``ctl_clk`` with one 10 ns clock and shift the pattern in
   on ``scan_in``. The longest chain holds 1,218 flops.
3. Stop the clocks, write 10 (capture), and pulse the clocks for the capture.
4. Stop the clocks, write 01 again, and shift the response out on
   ``scan_out`` while the next pattern shifts in.

Gate-level shift simulation passed on all 68 chains (85,000 bits) on the final
netlists of top-route-4 and slice-route-6.

BIST
~~~~

BIST runs with ``clk`` running. Select BIST mode only while no footprint is
outstanding and the control port is idle, because BIST takes the macros from
the footprints in flight.

1. Write 11 (bist) into TEST_CTRL. The request is synchronized into ``clk``,
   and the BIST controller enters BIST mode once the operation sequencer is
   idle. ``fp_ready`` falls and bit 0 of the STATUS register reads 0.
2. Select BIST_START and shift in a 1. Update-DR toggles the start request,
   which is synchronized into ``clk`` and becomes a one-cycle start pulse to
   all slices. A 1 written outside BIST mode has no effect.
3. The slices run March C- on all nine macros of each slice at once. A run
   takes 2,560 ``clk`` cycles at the slice (the slice testbench's ``bist``
   test in slice-signoff-3). The unit testbench reads BIST_STATUS first
   2,600 ``clk`` cycles after BIST_START and again every 1,000 cycles until
   done is set.
4. Select BIST_STATUS and shift out its 73 bits, bit 0 first.
5. Write 00 (func) to leave BIST mode. A run still in progress stops at the
   end of its current March operation, and the slices clear their macros as
   after reset and then raise ``fp_ready``. Leaving BIST mode drops all
   descriptors, and software must commit them again.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - Done. The March run has ended in all eight slices.
   * - ``1+9*s+m``
     - Fail flag of macro ``m`` of slice ``s``. Macro 0 is the descriptor
       macro (``u_desc``), and macros 1 to 8 are banks 0 to 7
       (``g_bank[b].u_bank``).

The fail flags read 0 until done is set. They are sticky until the next
BIST_START. A core reset clears done, so BIST_STATUS then reads 0, while the
BIST controller keeps the flags behind it until the next BIST_START. A capture
within two ``tck`` cycles of the reset can still read the run's result, done
with its flags. A fault injected in
bank 5 of slice 3 is reported in flag 34 alone (unit testbench test
``bist_fault``). The tests ``bist``, ``bist_fault`` and ``bist_trst`` (a TAP
reset during a March run and in BIST mode) passed on the final netlists of
top-route-4 and slice-route-6.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases.
Each view names the run whose database it was built from.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - The layout. The top's GDS holds the slices' GDS.
     -
   * - LEF
     - Outline, signal pins, obstructions and supply pins
     -
   * - Liberty
     - Timing model from the pins
     - SS, TT, FF
   * - Netlist
     - Final Verilog without fill and tap cells
     -
   * - SPEF
     - Parasitics extracted from the routed layout
     - SS, TT, FF
   * - SDC
     - Constraints of one mode
     - func, bist, shift and capture, and jtag at the top

You integrate the unit from the top's views. The slice's views are those that
the top was built and timed from, and the slice's netlist and SPEF together
with the top's let you time the unit flat.

Note the following limits of the views:

* The kit has no GDS for the fakeram macros. They are empty cells in the GDS,
  and your merge must supply their layout.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* One set of extraction rules serves the slow and the fast corner, so the
  SPEFs of the three corners carry the same wire parasitics (63.27 pF of wire
  capacitance at each corner in top-signoff-4).

Estimates
---------

The ``fakeram7_64x256`` and ``fakeram_256x64`` macros have only a typical
view, which is used at every corner with its cell delays derated by 10% in
place of 5%. These figures rest on it and are estimates:

* Power, including the unit's 489.7 mW (top-signoff-4) and a slice's 59.9 mW
  (slice-signoff-3). Each macro is taken at 2.5 mW when it reads every cycle.
  The activity also comes from a simulation without cell delays, which leaves
  glitch power out.
* The current per bump and the IR drop, which follow from the power.
* All timing through the macros, that is slack on paths that start or end at a
  macro, and the arcs of both levels' Liberty views at SS and FF that pass
  through them.

Open items
----------

The top is not signed off. Its sign-off on the final slice (top-signoff-10)
passes every check in every mode but one, listed in ``signoff/pending``:

* Static IR drop: see the table above. Sign-off's figure is listed with its
  cause in the sign-off command (a ``tool:`` row, tried again with signoff
  1.6d and unchanged); the spread figure meets 1.8%.

Beside sign-off, the top's hold cells are 9.05% of its cell area against the
plan's 8% (``make check-cell-mix`` on top-route-8, cell-mix-13, counting the
flow's own delay cells too). They mostly delay the core clock's inputs, which
flat timing of the unit needs: a trial that removed 693 of them against the
top's own sign-off references passed sign-off (top-signoff-11) and missed hold
on slice inputs by 14.9 ps at SS in flat timing (check-flat-12), and was not
kept. The flow now has a hold_trim stage timed in the flat sessions of every
mode; its first run (top-route-10) removed 508 cells, and its route did not
end clean (298 markers), so it is not the final layout.

Release 1.0 (commit 75419db, ``runs/release-1.0.rst``) was built from a clean
checkout: its slice passes sign-off, and its top, a rebuild that does not repeat
top-route-8, fails sign-off on setup (-96.6 ps on ``res_data`` outputs), the
``tck`` clock-pin slew, port-register skew and one pin's slew besides the IR
row. The figures in this guide are those of top-route-8 and slice-route-8, not
of the release.

Setup meets by 8.2 ps at SS and hold by 4.8 ps at FF. Routing, DRC, LVS, clock
slew and skew, slew and capacitance and the macros check pass, and scan shift
through all 68 chains and the three BIST runs pass on the final netlists.
Flat timing of the whole unit on the final layouts of top-route-8 and
slice-route-8 (check-flat-10) passes in every mode at SS and FF: setup
+11.9 ps at SS, hold +3.7 ps at SS and +2.6 ps at FF.
The hand-off views pass ``views-check`` at both levels: the slice's within
1.1 ps of slice-signoff-7 (views-slice-8), the top's within 0.2 ps of
top-signoff-10 (views-top-10).
