Top channels, clock groups and power straps
===========================================

The first sign-off run of the top (layout of f1a2220's flow, ``runs/top-clock-and-routing.rst``)
failed setup by 1.83 ns, slew by up to 3.8 ns and hold by 74 ps. This record follows the causes
through global-route trials on the placed top with the slice views of f1a2220. Each trial was
judged at global route, by the router's wire overflow and by the number of nets whose guides
leave the box of their pins by more than 20 um (a detour).

Detours round the column
------------------------

The worst setup path ran from ``u_bus_stage3`` below slice 6 to ``bc_data[238]`` of slice 7,
93 um up the column. Its detailed route went west along the channel to the die's edge, up the
west strip on M4 to M6 and back east, about 500 um of thin metal:

.. code-block:: text

   net stage3_data[238]   layers M3 to M6 only   x 2.7 .. 208.6 um   y 589.6 .. 686.7 um

CUGR's guide had the same shape, so the detour came from global routing. Trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Wire overflow
     - Nets detoured
   * - 8 um channels, first run's placement
     - 23,031
     - 1,176
   * - 8 um, M5 blocked in the side strips
     - not read
     - 1,085
   * - 8 um, M3 and M5 blocked in the side strips
     - 7,268
     - 939
   * - 12 um channels, clock groups balanced (below)
     - 731
     - 872
   * - 12 um, slice obstructions on M1 to M5 removed
     - 731
     - unchanged
   * - 12 um, top straps on M7 removed
     - 1,178
     - sample net round the east strip
   * - 12 um, every shape on M7 and above removed
     - 205
     - sample net round the east strip
   * - 12 um, rails only (M1, M2)
     - 58
     - sample net straight up M7
   * - 12 um, no power grid
     - 86
     - sample net straight up M7

Blocking the side strips only moved the detours. With the M5 and M6 straps of the strips and
channels and their via stacks in place, CUGR took the sample net round the column, not over the
slices on M7. With the rails alone it routed ``stage3_data[253]`` straight up M7
over slice 6 and down into the next channel. The top's power stage now builds the rails only,
and the global-route stage builds the straps after its last route. The slice abstract's
obstructions did not matter: removing them changed nothing.

Clock groups
------------

The worst hold path of the first run ran between two bus-return stages in neighbouring channels,
clocked 260 ps apart at SS:

.. code-block:: text

   0.4475 ^ u_return_stage3/fp_ready_out[1]$_SDFF_PN0_/CLK     (region 8, no delay buffer)
   0.7079 ^ u_return_stage2/fp_ready_out[3]$_SDFF_PN0_/CLK     (region 6, six delay buffers)

The balancing loop of the clock stage had printed ``no timed clock pin in region_8`` in every
round and left that group unpadded. It named each register's clock pin from the database, which
escapes the brackets of bus bits, while the timer's names have none, so only registers without a
bus index were timed, and region 8 had none. The names are now unescaped, every group counts all
of its registers (for example 49 of 49 in region 8, 917 of 918 in region 1, where the rest are
clock gates), and a group without a timed register stops the stage. With 12 um channels the loop
ended with every group between 694 and 714 ps at SS (target 706.7 ps) in 22 rounds.

Channels
--------

At 8 um the channels left 6 um of rows beside the 1 um halos. They carry the bus stages, the
trunk and region buffers of the clock, the slices' south pins and most of the hold buffers. At
12 um the wire overflow fell from 23,031 to 731 with the straps in place. The unit grows from
265 x 775 um to 265 x 807 um.

Hold
----

Before repair, 2,135 endpoints lay within the hold margin (8 ps) at the placed top with 12 um
channels. Most are port paths and short paths between neighbouring registers:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - From, to
   * - 366
     - ``fp_data`` ports to the slices' ``fp_data`` pins
   * - 256
     - ``l2_rsp_data`` ports to the response register
   * - 256
     - control port staging bytes (``ctl_clk``) to the sequencer's commit data (``clk``)
   * - 256
     - ``axil_wdata`` ports to the staging bytes
   * - 245
     - bus-return stage 2 to the arbiter's request buffers
   * - 331
     - the sequencer and the broadcast delay line

Plain buffers ran out of the allowance again (``RSZ-0060`` at 4,984 buffers). Hold repair at the
top now may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), with an allowance of 20% of
the cells.

Scan outputs
------------

The scan ports of the slice chains stood on the south edge, up to 700 um from slices 6 and 7,
and missed the 40% output budget in the functional modes by up to 0.86 ns. Each slice's scan
ports now stand on the west edge at the height of its scan pins.

Layout of 250cef9
-----------------

The top of 250cef9 was built on the slice views of f1a2220, through global routing with the rails
alone, slew repair on routed parasitics, a second CUGR route in a stage of its own and the straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (a8d7f00's flow)
     - 250cef9
   * - CUGR wire overflow
     - 23,031
     - 107
   * - Nets detoured by more than 20 um
     - 1,176
     - 154
   * - Hold cells after repair
     - 4,920 (allowance reached)
     - 3,549, 9.5% of cell area
   * - Setup at global route, flow's report
     - not reported (no repair after routing)
     - -472 ps into ``u_slice7/bc_data[87]``
   * - Hold at global route, flow's report
     - not reported
     - -38 ps on slice 7's footprint pins

The worst setup paths now start at ``u_bus_stage3``, which the placer put in the channel below
slice 5, two slices below the pair that it feeds, and some of their nets still go round the west
strip on M3. The next step is to keep each bus stage in the channel below its pair. A first try
put each bus and return stage (800 to 1,045 cells) in an inclusive placement region over that
channel, ahead of global placement. The timing-driven global placement then diverged:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 589.65 (+18.51%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

With each region reaching 40 um into the slices on both sides, global placement converged
(-392 ps at global placement, ideal clocks), but detailed placement then failed on 1,912 cells,
mostly buffers of the arbiter and of repair, that the placer had left inside the regions without
belonging to them:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1912 instances:
   [INFO DPL-0035]  u_arbiter/place9791

The regions were taken out again, and the stages still go where the placer puts them. A region
per stage leaves the other cells no room in three of the eight channels, so the next try should
place the stage registers by script after global placement, or give the repair buffers their
stage's group. Detailed
routing of this database began with 107,034 router markers after its first pass, against the
straps that were built after the guides, and had not finished when the session ended. Nothing of
this layout has been judged by sign-off.
