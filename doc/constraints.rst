Timing constraints
==================

Each level is timed from one constraints file, ``constraints/tlb_slice.sdc``
for the slice and ``constraints/bharal_tlb.sdc`` for the top. Times are in ps
and capacitances in fF. The file picks its mode from the environment variable
``SIGNOFF_MODE``, which sign-off sets for each mode. When the variable is
unset the file gives ``func``. The layout stages set it themselves: the slice's
stages use a mode of their own, ``flow``, and the top's use ``jtag``. Any other
value stops the read with an error.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in func, bist and jtag
     - Period in shift and capture
   * - ``clk``
     - port ``clk``
     - 943
     - 10,000
   * - ``ctl_clk``
     - port ``ctl_clk``, generated from ``clk``
     - 1,886 (``clk`` divided by two)
     - 10,000 (``clk`` divided by one)
   * - ``tck``
     - port ``tck``
     - 40,000
     - 40,000

``ctl_clk`` is divided outside the unit with its rising edges aligned to those
of ``clk``, so it is declared from ``clk`` and every path between the two is
timed as synchronous. In scan modes the tester drives both pins with one
clock. ``tck`` is asynchronous to both. The slice has ``clk`` alone.

Every clock has 30 ps of setup and 10 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The ``fakeram7_64x256`` and
``fakeram_256x64`` macros have only a typical view, so their cell delays are
derated by 10% instead. Once ``::clock_tree_built`` is 1 the file propagates
every clock. The flow must then source the file again, ahead of timing
repair, so that the port delays take the mean clock arrival of the built tree
as their reference.

Modes
-----

The test controls come from the TAP's test control register. ``test_mode``
and ``scan_en`` have flops of their own, loaded at Update-DR from the shifted
value. They are static because the test program changes between functional,
shift and capture only while ``clk`` and ``ctl_clk`` are stopped, and a change
between functional and BIST loads 0 into both again. BIST runs with the clocks
running, so the BIST request is synchronized into ``clk`` and reaches the
slices as ``bist_mode``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Test control register
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode`` at the slice
     - Levels
   * - ``func``
     - 00
     - 0
     - 0
     - 0
     - top, slice
   * - ``bist``
     - 11
     - 0
     - 0
     - free
     - top, slice
   * - ``shift``
     - 01
     - 1
     - 1
     - 0
     - top, slice
   * - ``capture``
     - 10
     - 1
     - 0
     - 0
     - top, slice
   * - ``jtag``
     - free
     - free
     - free
     - free
     - top

At the slice the three controls are ports, held by case analysis. In the slice's
``bist`` mode ``bist_mode`` is left free, because it rises and falls with
``clk`` running and its own paths must be timed. Both values of every BIST
multiplexer are then timed at 943 ps.

The slice's ``flow`` mode is ``func`` with ``test_mode``, ``scan_en`` and
``bist_mode`` left free. Repair then sees the scan inputs' hold checks and the
BIST paths at 943 ps in one pass, because hold does not depend on the period,
and the slice's timing views keep the arcs of ``scan_in``, ``scan_en`` and the
BIST ports for every mode of the top. At the top, ``jtag`` mode leaves the test
controls free and serves the flow in the same way.

At the top the TAP's ``test_mode_q`` and ``scan_en_q`` flops (in ``jtag_tap``)
are held at their output pins. The file finds them among the registers by
name. Synthesis names them after the outputs that they drive, so any name
serves as long as it contains ``test_mode`` or ``scan_en`` and no other
register's name does. An ASAP7 flop drives ``QN``,
which carries the inverse of the stored bit, and the file sets the inverted
value there. It then reads the value that drives ``test_mode`` and ``scan_en``
at every slice and stops with an error if it differs from the table above, so
a change of polarity or of the decoding in the TAP cannot pass unnoticed.

Port budgets at the top
-----------------------

Every delay counts from the mean clock arrival at the registers of its clock
(``at_mean_arrival``). The minimum delay is 0 on every port. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output has 5 fF of load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum in func, bist and jtag
     - Maximum in shift and capture
   * - ``fp_valid``, ``fp_data``
     - ``clk``
     - 380 in
     - 4,000 in
   * - ``fp_ready``, ``res_valid``, ``res_data``
     - ``clk``
     - 425 out
     - 4,000 out
   * - ``l2_*``
     - ``clk``
     - 510 each way
     - 4,000 each way
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 377.2 each way (40%)
     - 4,000 each way
   * - ``axil_*`` except ``axil_aresetn``
     - ``ctl_clk``
     - 940 each way
     - 4,000 each way
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16,000 each way (40%)
     - 16,000 each way

``tdo`` is launched on the falling edge of ``tck`` and its output delay counts
from the rising edge, at which the next device samples it. ``rst_n``,
``axil_aresetn`` and ``trst_n`` are asynchronous and have no input delay (see
Exceptions).

Port budgets of the slice
-------------------------

The slice budgets follow from the top's structure. Estimates come from
``DFFHQNx1_ASAP7_75t_R`` (about 70 ps clock to output and 35 ps of setup at
SS) and from a chain of ``BUFx12f_ASAP7_75t_R`` repeaters placed every 93 um
on M7, which is the slice pitch, because the top can place cells only in the
channels. Timed in OpenSTA at SS with the platform's M7 resistance and
capacitance and the 5% derate, such a chain takes about 50 ps a hop. Up to 30 ps
are also allowed for the difference between the slice registers' clock
arrival and the top's mean.

Footprints enter the top's west pins 380 ps after the clock and pass one top
buffer in the 5 um west strip before the slice's west pins. Results and
``fp_ready`` leave the slice's pins through one buffer in the east or west strip
to top pins with 425 ps outside. The buffer and its few microns of wire take
about 40 ps, so the top keeps 100 ps on each side.

The miss, broadcast and BIST ports connect to top registers in the south
strip and in the channels. Through four channels an input needs about
70 + 4 x 50 + 30 = 300 ps at the top, and an output about
4 x 50 + 35 + 30 = 265 ps. A budget of 500 ps both ways therefore closes at
the top as long as every slice is within four channels of the top register
that drives or samples it, which the channel registers of the fill bus ensure.
The slice keeps 413 ps, which covers the header decode from ``bc_valid`` to
the ``fp_ready`` register at the west end. ``rst_n`` comes from the same
registers but fans out to every flop of the slice, so it gets 400 ps outside
and 513 ps inside.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Direction
     - Maximum outside the slice
     - Left inside the slice
   * - ``fp_valid``, ``fp_data``
     - in
     - 480
     - 433
   * - ``fp_ready``, ``res_valid``, ``res_data``
     - out
     - 525
     - 388
   * - ``rst_n``
     - in
     - 400
     - 513
   * - ``mreq_credit``, ``bc_valid``, ``bc_op``, ``bc_id``, ``bc_vol``,
       ``bc_seq``, ``bc_data``, ``bist_mode``, ``bist_start``, ``scan_in``
     - in
     - 500
     - 413
   * - ``mreq_valid``, ``mreq_addr``, ``mreq_id``, ``bc_done``,
       ``bist_done``, ``bist_fail``, ``scan_out``
     - out
     - 500
     - 413

What is left inside is 943 ps less the 30 ps of uncertainty and the budget.
In shift and capture every data port gets 5,000 ps each way, half the tester
period. That covers the top's 4,000 ps outside and its longest scan route, from
the south pins to slice 7 through eight channels. The minimum is 0 on every
port, so the slice closes hold at its own pins and the top's buffers only add
margin. Every slice input is driven by ``BUFx4_ASAP7_75t_R`` and every output
has 5 fF, as at the top. The same budgets stand in the slice's sign-off
configuration. ``test_mode`` and ``scan_en`` have no budget because every slice
mode holds them. In the ``flow`` mode they are free without a budget, so the
views time them from the pin with the input driver alone.

The slice's timing views for the top are written in ``flow`` mode from a copy
of the file without ``set_driving_cell``, because the timing model would otherwise add the
clock driver's delay to every arc. Keep that command on a line of its own.

Exceptions
----------

Each exception in the files has its reason in a comment right above it.
Paths from the test controls and between ``tck`` and ``clk`` are crossings.
They are bounded to one ``clk`` period, 943 ps, measured from the launching
register or pin with clock latency left out, and have no hold check. One path
is false for setup, from ``axil_aresetn`` to the control port's outputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Exception
     - Reason
   * - slice
     - ``test_mode`` and ``scan_en`` held per mode
     - static controls, changed only while the clocks are stopped
   * - slice
     - ``bist_mode`` held at 0 in func, shift and capture
     - BIST is off in those modes
   * - top
     - ``test_mode`` and ``scan_en`` flops held per mode except jtag
     - they change only while the clocks are stopped, and jtag mode times
       their changes with the clocks running
   * - top
     - ``rst_n``, ``axil_aresetn`` and ``trst_n`` bounded at 943 ps, no hold
     - asynchronous resets. ``rst_n`` and ``axil_aresetn`` pass two-stage
       synchronizers, and ``trst_n`` clears the TAP directly as IEEE 1149.1
       allows, so only their wires are bounded.
   * - top
     - ``axil_aresetn`` to the control port's outputs false
     - the reset gates every output low at once, and when it rises the
       registers behind the gates are already clear, so the outputs do not
       change. The unit testbench checks every output at each ``ctl_clk`` edge
       of the reset and after it.
   * - top
     - ``test_mode`` and ``scan_en`` to ``clk`` and ``ctl_clk`` bounded at
       943 ps, no hold
     - static controls to the scan and clock gate enables
   * - top
     - ``tck`` to ``clk`` bounded at 943 ps, no hold
     - the BIST start toggle into its synchronizer
   * - top
     - ``clk`` to ``tck`` bounded at 943 ps, no hold
     - BIST done into its synchronizer, and the fail flags, which the TAP
       captures only with the synchronized done

The crossings themselves, with their synchronizers, are listed in the top's
sign-off configuration.
