Bharal-TLB interface
====================

Bharal-TLB translates trilinear footprints into the physical pages of the 64 KB
tiles that they touch. The unit holds eight translation slices, each with its
own footprint input and result output, and shares one L2 read port, one
AXI4-Lite control port and one JTAG port between them. This page gives every
port, register and result that can be seen from outside the unit, and from
outside a slice, in enough detail to verify the design from it.

Bit fields are given as ``[high:low]``. All footprint, result, L2 and slice
ports are sampled on the rising edge of ``clk``. A transfer on a valid/ready
link happens on a rising edge at which both are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 943 ps. Clocks the slices, the miss arbiter, the broadcast
       bus and the BIST controller.
   * - ``ctl_clk``
     - in
     - Control clock, ``clk`` divided by two, rising edges aligned with rising
       edges of ``clk``. Clocks the AXI4-Lite port.
   * - ``tck``
     - in
     - JTAG test clock, 40 ns, asynchronous to ``clk`` and ``ctl_clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``. Must stay low for at
       least 8 ``clk`` cycles with ``clk`` running.
   * - ``axil_aresetn``
     - in
     - Control port reset, active low, asynchronous to ``ctl_clk``. Must stay
       low for at least 4 ``ctl_clk`` cycles with ``ctl_clk`` running.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous. Must stay low for at least 40 ns.

Each reset acts on its own domain only:

* ``rst_n`` resets the slices, the miss arbiter, the broadcast bus, the
  operation sequencer and the BIST controller. The caches, tracker and replay
  queues are emptied. Footprints in flight and their results are lost, and
  ``res_valid`` is low from the eighth ``clk`` edge after ``rst_n`` falls
  until new footprints are accepted. The L2 fabric is reset with the core, so no L2
  response is outstanding when ``rst_n`` rises, and none arrives while it is
  low. Descriptors are lost: after ``rst_n`` rises the slices write every
  descriptor invalid and clear every bank set, which takes at most 300
  ``clk`` cycles from the first edge at which a slice's own ``rst_n`` is high,
  and only then raise ``fp_ready``. The same clear follows the end of BIST
  mode. At the unit's pins every slice raises ``fp_ready`` within 300 ``clk``
  cycles of the first edge that samples ``rst_n`` high, and of the Update-DR
  that ends BIST mode with no March run in progress.
* ``axil_aresetn`` resets the AXI4-Lite port and the descriptor staging
  register. Every output of the port is low from its fall to its rise. An
  operation that the port had started goes on in the core to its end, and its
  write response is dropped. The port accepts no write until that operation
  has ended.
* ``trst_n`` resets the TAP and sets the test control register to functional
  mode. If BIST was running, it stops at the end of the current March
  operation and the slices clear their macros as after reset.

No port accepts a transfer while the logic behind it is in reset:
``fp_ready``, ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low and
``l2_req_valid`` and ``res_valid`` are low.

Footprint link
--------------

Each slice ``s`` (0 to 7) has a footprint input. At the top the eight links
share vectors: slice ``s`` uses ``fp_valid[s]``, ``fp_ready[s]`` and
``fp_data[64*s+63:64*s]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fp_valid``
     - in
     - A footprint is offered.
   * - ``fp_ready``
     - out
     - Driven from a register. The slice accepts a footprint on an edge at
       which ``fp_valid`` and ``fp_ready`` are high.
   * - ``fp_data[63:0]``
     - in
     - The footprint, fields below.

.. list-table:: Footprint fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[5:0]``
     - volume
     - Volume ID, index of the descriptor
   * - ``[9:6]``
     - mip
     - Mip level ``m``
   * - ``[23:10]``
     - x
     - Low-corner texel x in mip ``m``
   * - ``[37:24]``
     - y
     - Low-corner texel y in mip ``m``
   * - ``[51:38]``
     - z
     - Low-corner texel z in mip ``m``
   * - ``[63:52]``
     - tag
     - Request tag, returned with the result

The sender may change or withdraw a footprint that has not been accepted.
``fp_ready`` is low during reset, during the clear after reset or BIST, in BIST
mode, while a control operation holds input stopped, in a cycle that a fill
header reserves, in a cycle that a re-injection takes, while the replay queue
has no free credit, and while the replay queue holds entries none of which
waits for a fill or a tracker entry (see Latency). A footprint with all slots
known that enters the queue on the edge on which the last older entry leaves
passes straight through, as into an empty queue. ``fp_ready`` is high in every
other cycle. A footprint accepted on the edge that first samples a slice's
``rst_n`` low is lost with the rest.

Result link
-----------

Slice ``s`` drives ``res_valid[s]`` and ``res_data[212*s+211:212*s]``. The link
has no back-pressure. Results leave every slice in the order in which its
footprints were accepted, one result for each footprint, at most one per cycle.

.. list-table:: Result fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[11:0]``
     - tag
     - Request tag of the footprint
   * - ``[12+25*k+23:12+25*k]``
     - page ``k``
     - Page number for corner slot ``k``, 0 when not resident
   * - ``[12+25*k+24]``
     - resident ``k``
     - Resident bit for corner slot ``k``

Slot ``k`` = {dz, dy, dx} (bit 2 is dz, bit 0 is dx) is the corner at texel
(x+dx, y+dy, z+dz). A slot whose page is not resident reports page 0.
``res_data`` is 0 in every cycle in which ``res_valid`` is low.

Translation
-----------

A slice holds 64 descriptors, one per volume, written through the control port.

.. list-table:: Descriptor word (256 bits, staging words 0 to 7 hold bits ``[32*i+31:32*i]``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[0]``
     - valid
     - Descriptor is valid
   * - ``[3:1]``
     - tile_w
     - log2 of the tile width in texels, 4 to 6
   * - ``[6:4]``
     - tile_h
     - log2 of the tile height in texels, 4 to 6
   * - ``[9:7]``
     - tile_d
     - log2 of the tile depth in texels, 4 to 6
   * - ``[13:10]``
     - cube
     - log2 ``L`` of the edge, in slabs, of mip 0's page-table cube, 0 to 9
   * - ``[17:14]``
     - packed
     - First packed mip ``P``, at most ``L``\ +1
   * - ``[66:32]``
     - base
     - Page-table base, a 32-byte line address (physical address bits 39:5)
   * - ``[109:96]``
     - last_x
     - Last texel x of mip 0 (width minus 1)
   * - ``[123:110]``
     - last_y
     - Last texel y of mip 0
   * - ``[141:128]``
     - last_z
     - Last texel z of mip 0
   * - ``[145:142]``
     - tail_res
     - Resident bit of tail pages 0 to 3
   * - ``[24*j+183:24*j+160]``
     - tail_page ``j``
     - Tail page ``j``, ``j`` = 0 to 3

All other bits are reserved and must be written 0. Software must keep tile
shapes, ``L`` and ``P`` within the ranges above and make the page-table cube of
every unpacked mip cover that mip's extent. Outside these ranges the results
are undefined, but no output is ever unknown.

For a footprint of volume ``v`` at mip ``m`` at (x, y, z), with descriptor D:

1. If D is not valid, every slot reports page 0, not resident. No miss is sent.
2. If ``m`` >= ``P``, the footprint lies in the packed tail. With
   ``t`` = min(``m`` - ``P``, 3), every slot reports ``tail_page[t]`` and
   ``tail_res[t]`` (page 0 where ``tail_res[t]`` is 0). No miss is sent.
3. Otherwise each axis is clamped to the mip's extent. For x,
   ``width_m`` = max(1, (``last_x`` + 1) >> ``m``), ``last_m`` = ``width_m`` - 1,
   x0 = min(x, ``last_m``) and x1 = min(x + 1, ``last_m``), computed without
   overflow (x + 1 is a 15-bit value). y and z alike. The addresser may
   therefore send the last texel of a mip, and both corners then take the
   edge tile's page.
4. Corner slot {dz, dy, dx} uses texel (x_dx, y_dy, z_dz). Its tile is
   (tx, ty, tz) = (x_dx >> ``tile_w``, y_dy >> ``tile_h``, z_dz >> ``tile_d``),
   its slab is (sx, sy, sz) = (tx >> 1, ty >> 1, tz >> 1), and its bank, the
   entry within the slab's page-table line, is b = {tz[0], ty[0], tx[0]}.
5. The slab's page-table line address is
   ``base`` + ``offset(m)`` + ``morton(sx, sy, sz)``, modulo 2^35, where
   ``morton`` interleaves bit i of sx, sy and sz into bits 3i, 3i+1 and 3i+2,
   and ``offset(m)`` is the sum of 8^(``L``-k) for k = 0 to ``m``-1 (0 for
   mip 0).
6. The slot reports entry b of that line: bits ``[32*b+23:32*b]`` are the page
   and bit ``[32*b+24]`` the resident bit. Bits ``[32*b+31:32*b+25]`` are
   ignored. A non-resident entry reports page 0.

A slot's result is thus a function of the footprint, the descriptor and the
page-table line in memory. The slices cache lines in their banks, so a
page-table entry that software changes in memory is certain to be seen only
after the volume has been invalidated. Until then a slot may show the old or
the new entry.

Latency and throughput
----------------------

Each slice accepts one footprint per cycle while its footprints hit, and
returns one result per cycle.

Latency is counted in rising ``clk`` edges from the edge that accepts a
footprint to the edge that loads its result into the output register, so
``res_valid`` is high in the cycle after that edge. A footprint whose slots all
hit, or whose volume has an invalid descriptor, or whose mip is packed, has a
latency of exactly 7 when every earlier footprint of the slice that missed has
already left the slice. A footprint behind a missing footprint leaves after
it, in order.

While the replay queue holds entries and none of them still waits for a fill
or a tracker entry, ``fp_ready`` stays low until the queue is empty. A
footprint with all slots known that enters the queue on the edge on which the
last older entry leaves passes straight through, as into an empty queue. A stream
of hits therefore returns to a latency of 7 after each miss, and the result
rate stays one per cycle while the queue drains.

Misses and order
----------------

These rules are visible only through order, ``fp_ready`` and the L2 port, and
are given for verification.

* A slab that misses is requested from L2 once. Every footprint that needs a
  slab that is already requested, or is being requested by the footprint one
  cycle ahead, waits for that request's fill and sends no second request.
* A slice has at most 8 slabs outstanding. A footprint whose slab finds the
  tracker full waits in the replay queue and is sent through the pipeline
  again (re-injected) once a tracker entry is free. A re-injection takes an
  input cycle, in which ``fp_ready`` is low.
* Footprints that wait for a tracker entry are re-injected one at a time,
  oldest first, so their slabs are requested in the order in which the
  footprints were accepted. Otherwise the order in which a slice sends its
  requests is free.
* A footprint that was never re-injected, whose last waiting slab is filled by
  the header sampled on edge H, and that has no older footprint left in the
  slice, loads its result on edge H+8.
* The replay queue holds ``REPLAY_DEPTH`` footprints (8). While it is not
  empty, every new footprint enters it behind the others, so results keep
  request order.
* A footprint whose slots all come from one fill sees that fill's line, never
  a mixture of old and new entries of one slot.

Miss port (slice to arbiter)
----------------------------

These ports exist only on ``tlb_slice``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mreq_valid``
     - out
     - One request in this cycle, from a register
   * - ``mreq_addr[34:0]``
     - out
     - Page-table line address of the slab
   * - ``mreq_id[2:0]``
     - out
     - Tracker entry of the slab
   * - ``mreq_credit``
     - in
     - One credit returned in this cycle

``mreq_addr`` and ``mreq_id`` are 0 while ``mreq_valid`` is low. The slice
starts with 4 credits after reset, spends one for each request and
sends a request only while it holds one. A credit returned on an edge may pay
for the request loaded on that edge. The arbiter returns a credit when it
takes a request out of the slice's request buffer. A tracker entry is requested again only after the
edge that samples its fill's data.

Broadcast bus (top to slice)
----------------------------

These ports exist only on ``tlb_slice``. A header is one cycle with ``bc_valid``
high. The 256 data bits of a fill or descriptor write follow on ``bc_data`` in
the fourth cycle after the header: a header sampled on edge H has its data
sampled on edge H+4. A header may come in every cycle. ``bc_op``, ``bc_id``, ``bc_vol`` and ``bc_seq``
are ignored while ``bc_valid`` is low, and ``bc_data`` outside a data cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bc_valid``
     - in
     - Header for this slice in this cycle
   * - ``bc_op[1:0]``
     - in
     - Operation: 0 fill, 1 invalidate, 2 commit sweep, 3 commit write
   * - ``bc_id[2:0]``
     - in
     - Fill: tracker entry that the line answers
   * - ``bc_vol[5:0]``
     - in
     - Invalidate and commit: volume
   * - ``bc_seq``
     - in
     - Invalidate and commit: sequence bit of the operation
   * - ``bc_data[255:0]``
     - in
     - Fill: the page-table line. Commit write: the descriptor word.
   * - ``bc_done``
     - out
     - Sequence bit of the last completed control operation, 0 after reset

.. list-table:: Operations
   :header-rows: 1

   * - ``bc_op``
     - Name
     - What the slice does
   * - 0
     - fill
     - Writes the line into the slab's set in all eight banks and forwards it
       to every footprint that waits for tracker entry ``bc_id``. The header
       reserves the input cycle whose footprint would read the banks when the
       line is written: ``fp_ready`` is low in the cycle after the header edge.
   * - 1
     - invalidate
     - Stops input, waits until no footprint is in the pipeline, the replay
       queue or the tracker, clears every bank entry of volume ``bc_vol``, sets
       ``bc_done`` to ``bc_seq``, and ``fp_ready`` rises on the next edge.
   * - 2
     - commit sweep
     - As invalidate, but input stays stopped afterwards.
   * - 3
     - commit write
     - Writes ``bc_data`` into descriptor ``bc_vol``, sets ``bc_done`` to
       ``bc_seq``, and ``fp_ready`` rises on the next edge. Sent only after a
       commit sweep.

Every header, fill or control, holds ``fp_ready`` low in the cycle after the
header edge. The top sends a control operation to all eight slices at once.
Channel registers delay the bus by up to three cycles on its way north, alike
for header and data, so slices may see one operation in different cycles. The
top sends the next operation only when all eight ``bc_done`` equal its
``bc_seq``. A slice ignores a control header that arrives while it is still
busy with another operation or with its clear. The top never sends a fill for
an entry that has no request outstanding.

Control port
------------

AXI4-Lite, clocked by ``ctl_clk`` and reset by ``axil_aresetn``. Addresses are
byte addresses of 32-bit registers. An address whose bits [1:0] are not 0 is
unmapped.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
   * - ``axil_awaddr``
     - in
     - 8
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
   * - ``axil_wdata``
     - in
     - 32
   * - ``axil_wstrb``
     - in
     - 4
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
   * - ``axil_bresp``
     - out
     - 2
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
   * - ``axil_araddr``
     - in
     - 8
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
   * - ``axil_rdata``
     - out
     - 32
   * - ``axil_rresp``
     - out
     - 2

The port takes a write address and its data together: ``axil_awready`` and
``axil_wready`` are high in the same cycle, and only when both valids are high.
It holds one write and one read at a time. ``axil_bresp`` is 0 while
``axil_bvalid`` is low, and ``axil_rdata`` and ``axil_rresp`` are 0 while
``axil_rvalid`` is low. The write channel is not ready
while the core is in reset, clearing its macros, in BIST mode, or busy with an
operation, including one that a control port reset cut off.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00 to 0x1C
     - DESC0 to DESC7
     - read, write
     - Descriptor staging words 0 to 7. Byte strobes apply. Reset to 0 by
       ``axil_aresetn``.
   * - 0x20
     - COMMIT
     - write
     - Bits ``[5:0]``: volume. Sweeps the volume's entries from the banks of
       all slices, then writes the staged descriptor into all slices. Reads
       as 0. Bits [31:6] are ignored.
   * - 0x24
     - INVALIDATE
     - write
     - Bits ``[5:0]``: volume. Clears the volume's entries from the banks of
       all slices. Reads as 0. Bits [31:6] are ignored.
   * - 0x28
     - STATUS
     - read
     - Bit 0: core ready (out of reset, clear and BIST). Bit 1: operation busy.
       Bits [31:2] read 0.

COMMIT and INVALIDATE ignore the byte strobes. Their write response is sent
when all eight slices have completed the operation. A write to STATUS or to an
unmapped address, and a read of an unmapped address, completes at once with
SLVERR and has no effect (read data 0). A COMMIT or INVALIDATE that ``rst_n``
cuts off completes with SLVERR once the core is out of reset, and the volume's
state is then that after reset.

Footprints accepted before the write response of a COMMIT see the old or the
new descriptor, the same for all their slots. Footprints accepted before the
write response of an INVALIDATE may take each slot from the old or the new
page-table entry. Every footprint accepted after the response
sees the new state, and no footprint sees a mixture. After a COMMIT the
volume's old bank entries are gone, so no entry of the old page table is used.

L2 read port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``l2_req_valid``
     - out
     - Read request
   * - ``l2_req_ready``
     - in
     - L2 takes the request on an edge at which both are high
   * - ``l2_req_addr[34:0]``
     - out
     - 32-byte line address (physical address bits 39:5)
   * - ``l2_req_id[5:0]``
     - out
     - {slice, tracker entry}
   * - ``l2_rsp_valid``
     - in
     - Response in this cycle, always accepted
   * - ``l2_rsp_id[5:0]``
     - in
     - ID of the request that it answers
   * - ``l2_rsp_data[255:0]``
     - in
     - The line, entry b in bits ``[32*b+31:32*b]``

``l2_req_addr`` and ``l2_req_id`` are 0 while ``l2_req_valid`` is low, and hold
while ``l2_req_valid`` is high and ``l2_req_ready`` is low. An ID is
outstanding at most once. L2 returns exactly one response for each
request, in any order, at least one cycle after it. The arbiter takes requests
from the slices in round-robin order.

JTAG port and test
------------------

``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n`` follow IEEE 1149.1. ``tdo``
changes on the falling edge of ``tck``. The instruction register is 4 bits and
captures ``0001``. There is no boundary register.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - IDCODE
     - 32-bit device ID ``0x1B71B001``, selected after reset
   * - 0010
     - TEST_CTRL
     - 2-bit test control register, captures its value in force
   * - 0011
     - BIST_START
     - 1 bit. Update-DR with a 1 starts a March run when the mode is BIST.
       A start during a run restarts it.
   * - 0100
     - BIST_STATUS
     - 73 bits, captured in Capture-DR
   * - all others
     - BYPASS
     - 1-bit bypass register

.. list-table:: Test control register
   :header-rows: 1

   * - Value
     - Mode
     - Effect
   * - 00
     - functional
     - Normal operation
   * - 01
     - shift
     - ``test_mode`` and ``scan_en`` high: the scan chains shift
   * - 10
     - capture
     - ``test_mode`` high, ``scan_en`` low: one capture per ``clk`` pulse
   * - 11
     - BIST
     - Input stopped, macros under the BIST engines

The test program changes the test control register between functional, shift
and capture only while ``clk`` and ``ctl_clk`` are stopped. It selects BIST
mode only while no footprint is outstanding and the control port is idle,
because BIST takes the macros from the footprints in flight, and leaving BIST
clears every slice. BIST runs with
``clk`` running. After BIST_START the slices run March C- on all nine macros of
each slice at once. BIST_STATUS bit 0 is done, and bit ``1+9*s+m`` is the fail
flag of macro ``m`` of slice ``s``, where macro 0 is the descriptor macro and
macros 1 to 8 are banks 0 to 7. Fail flags are valid once done is set and stay
set until the next BIST_START. Leaving BIST mode drops every descriptor: the
slices clear their macros as after reset, and software commits the
descriptors again.

Scan ports ``scan_in[67:0]`` and ``scan_out[67:0]`` are used only in shift and
capture modes. Chains ``8*s`` to ``8*s+7`` run through slice ``s`` and chains 64
to 67 through the top.

Slice test ports
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Static, high in shift and capture modes
   * - ``scan_en``
     - in
     - Static, high in shift mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains, stitched after placement
   * - ``bist_mode``
     - in
     - BIST mode, synchronized to ``clk`` at the top
   * - ``bist_start``
     - in
     - One-cycle pulse that starts a March run. A start during a run
       restarts it.
   * - ``bist_done``
     - out
     - The March run has ended, cleared by ``bist_start``
   * - ``bist_fail[8:0]``
     - out
     - Sticky fail flag for each macro, cleared by ``bist_start``

``bist_done`` and ``bist_fail`` are 0 after reset. Inside a slice the
descriptor macro is instance ``u_desc`` and bank ``b`` is ``g_bank[b].u_bank``,
the names that the BIST fault tests use.

A slice also has ``clk`` and a synchronous active-low ``rst_n``, which the top
drives from its synchronized core reset.
