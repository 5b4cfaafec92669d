Top clock tree and routing
==========================

Clock tree
----------

The stock tree builder put the top's 3,084 register sinks on one H-tree over the whole column,
175 x 500 um of it taken by the slices. Leaves sat up to 100 um from their sinks, and two
registers of the operation sequencer, 10 um apart, were clocked 207 ps apart at SS:

.. code-block:: text

   696.49 ^ u_sequencer/state_q[0]$_SDFFE_PN0P_/CLK
   903.00 ^ u_sequencer/header_op[0]$_SDFFE_PN1P_/CLK

Hold repair then stopped at its allowance (``RSZ-0060``, 14,358 buffers), and with the views of
the placed slice the slices' clock pins were driven at 921 ps of slew.

The top now builds its own trunk. A ``BUFx12`` stands in the south strip and in each channel on
the column's axis, each channel gets a root buffer for the registers and clock gates nearest to
it, and each slice a buffer of its own from the channel below it. The tree builder then builds
local trees under the roots (``-clk_nets``), and the stage pads each group with ``BUFx4`` delay
buffers to the latest. A slice's registers count at its pin's arrival plus the mean register
latency that the slice measured on its routed layout (203.2 ps at SS). On the placed top of
f1a2220 the 16 groups ended within 703 to 713 ps at SS, and ``ctl_clk`` at 691 ps, in 21 rounds.

Global routing
--------------

The stock global router left M7 over the slices unused and put the column's through wires on
M3, which the slice abstract blocks:

.. code-block:: text

   M3             1148201        519720           45.26%             0 /  7 / 376250
   M7              523357           330            0.06%             0 /  0 /  0

A net from a bus stage below slice 3 to one above it was routed on M2 and M3 straight over the
slice. Removing the top's power grid or the slice's M6 obstruction did not change that. CUGR
(``-use_cugr``) put 202,000 um of wire on M7 over the slices and finished in 15 s, with 22,700
of wire overflow left at M4 in the channels. Every repair after a CUGR route stopped with
``GRT-0076`` on a clock delay net, so the top's repairs end in the repair stage, on placement
parasitics.

State at the end of the session
-------------------------------

After repair the top's own report (worst of SS and FF, placement parasitics, jtag mode) gave
setup -285.5 ps and hold -86.1 ps. Hold repair stopped at its allowance of 15% (4,920 buffers,
2,643 endpoints found). The worst setup endpoints are the scan outputs of slices 6 and 7
(``scan_out[60]`` to ``scan_out[63]``, up to -249 ps), whose pins sit on the south edge 700 um
from the slices against a budget of 40% of the period, and one scan link from a ``clk`` register
into the control port's ``ctl_clk`` registers, which jtag mode times at the functional clock
because it leaves the scan enable free. Detailed routing of this database ended with no
violation, and the GDS was written. The first sign-off run on it (its misses are in
``signoff/pending``) gave setup -1.83 ns from ``u_bus_stage3`` into ``u_slice7/bc_data`` and
slew up to 3.8 ns on the broadcast bus, which no repair after the CUGR route reached, and
hold -74 ps.
