Top channel stages, scan crossing, reset fan-out and slice pins
===============================================================

The layout of 250cef9 (``runs/top-channels-and-grid.rst``) left ``u_bus_stage3`` two slices
south of the pair that it feeds, read -472 ps at global route and began detailed routing with
107,034 router markers. This record follows the trials that came after it. All were run with
6 threads in a separate work tree, on the slice views of f1a2220 unless said otherwise, and were
judged at global route by the flow's own report (worst of SS and FF in one session) and by
category lists from OpenSTA on CUGR parasitics.

Stage registers held in their channels (top-stages-1)
------------------------------------------------------

The top's placement stage now sets the registers of each bus and return stage down in the
channel below the slice pair that it serves (below slices 2, 4 and 6), at the mean x of the
slice pins that they reach through at most three cells, and holds them ``FIRM`` while global
placement places the rest round them. They are set free again for repair and legalization.

.. code-block:: text

   flow: u_bus_stage3     274 registers (0 reaching no slice pin) below u_slice6, targets x 59.8..210.6 um
   flow: 1242 channel-stage registers held for global placement

Global placement converged, and placed setup (ideal clocks) read +24 ps, against -392 ps for the
placement regions of the last record. After the clock tree, global route read -1,001 ps. Its two
worst groups were new:

.. code-block:: text

   -1127.6 lockup_67_0 (latch, clk) -> u_control_port/g_byte[7].byte_q[0]/SI (ctl_clk)
    -177.0 column_reset_q -> u_return_stage3/bc_done_out[1]/D

* The stitching stage ordered the domains by name, so the chain that holds both clocks went
  from ``clk`` into ``ctl_clk``. ``ctl_clk`` runs at half rate, and a lockup latch that opens
  on the falling edge of ``clk`` then has half a ``clk`` cycle to reach the next ``ctl_clk``
  edge, with the last ``clk`` register of the chain up to 700 um from the control port. Chains
  now go from ``ctl_clk`` into ``clk`` (``SCAN_DOMAIN_ORDER``), which gives the latch half a
  ``ctl_clk`` cycle.
* ``column_reset_q`` fed the synchronous reset of every register of five channel stages, one
  net over some 600 um of the column, and its buffer tree missed by 177 ps. Each channel stage
  now registers its own reset (RTL change; the top's bench passed 15 of 15 items afterwards),
  so that the net has one load a stage.

Both fixes (top-stages-2)
-------------------------

With both fixes, placed setup read +0.24 ps and the repair stage -157 ps setup and -42 ps hold
(2,601 hold buffers). Global route then read -236 ps setup, -218 ps hold and -54.9 ns TNS, with
a CUGR wire overflow of 232. OpenSTA on CUGR parasitics grouped the misses:

.. code-block:: text

   setup  256 endpoints  -143.5 ps  l2_rsp_data ports -> u_broadcast/response_data_q
   setup  192 endpoints  -170.4 ps  fp_data ports -> fp_data pins of slices 5 to 7
   setup   40 endpoints  -274.6 ps  u_arbiter read_ptr_q -> slot_addr_q
   setup   11 endpoints  -500.4 ps  u_broadcast/bc_data -> u_bus_stage1
   hold   140 endpoints  -206.3 ps  u_slice0/mreq_addr -> u_arbiter request buffers
   hold   197 endpoints  -163.0 ps  u_broadcast/bc_data -> u_bus_stage1
   hold   212 endpoints  -108.2 ps  u_slice0/res_data -> res_data ports

The hold misses came from the clock. The trunk net from the south strip to channel 1 took
299 ps in place of about 87 ps: CUGR had routed it on M1 to M5 only, round slice 0, where the
slices' packed miss and broadcast pins drew the column's other nets over the same 30 um of M7.
Setup and hold had been repaired on placement parasitics, which do not see such a detour. The
global-route stage of the top now repairs setup and hold again on its routed parasitics.

The slices' south pins
----------------------

The slice placed its 270 broadcast pins as one group at the least spacing (2 tracks), 25 um in
all, and its 40 miss pins likewise. About 500 of the top's nets cross one slice on M7 to reach
those pins and the next stage, and the 107,034 markers of 250cef9's first pass were mostly on
M6, V6 and M7 (eolKeepOut 36,724, shorts 22,553 on M6 and M7, V6 cut spacing 15,848). The slice
now sets both buses evenly across their spans, in bit order: the broadcast pins 0.45 um apart
from x = 131.5 to 254 um, the miss pins 1.67 um apart from 56.8 to 123.5 um. This needs a new
slice layout (slice-route-5) and new views.

Spread pins on the placed slice's views (top-stages-3)
------------------------------------------------------

To see the top with the spread pins before the routed slice is ready, the top was built on the
views of the placed slice (``SLICE_VIEW_STAGE=abstract_placed``) of cc1e00c. Those views carry no
clock tree, so the slice clock pin loads the top with every register of the slice, and the
balancing loop aimed at 1,384 ps in place of about 720; its timing figures are not comparable.
Routing figures:

* CUGR's trunk nets all reached M7, and 92 nets left their pin box by over 20 um (154 in
  250cef9).
* The CUGR wire overflow rose to 2,823. OpenSTA does not report where; FastRoute's congestion
  report on the same placement put its overflow over the slices with zero vertical capacity,
  although only 288 to 466 nets cross any one slice against some 3,900 M7 tracks.
* Detailed routing had reached 57,403 router markers at 70% of its first pass when the machine
  was shut down, which ended the run.

Also in this record
-------------------

* The stitching stage traced a clock pin back at most 32 cells; on the placed-view top,
  ``ctl_clk``'s balancing chain was longer, and the stage stopped with ``clock path too deep``.
  The limit is now 256.
* Detailed routing may be capped per level (``DROUTE_END_ITER``, 12 at the top), so that a
  layout that does not route clean still reaches sign-off.
