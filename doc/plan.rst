Bharal-TLB design specification
===============================

Bharal-TLB is the sparse volume texture translation unit of one shader engine.
It takes trilinear footprints from the texture addressers and returns the
physical pages of the 64 KB tiles that each footprint touches. The unit is
eight identical translation slices in one column, each hardened as a partition
with its nine SRAM macros, around a top level that holds the control port, the
miss arbiter with the L2 read port, and the JTAG TAP with the memory BIST
controller. It is built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

Every port, register and result is given in the interface page (Bharal-TLB
interface). This page gives the structure behind them, the clocking, the
floorplan and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned size
     - Macros
   * - Slice
     - ``tlb_slice``
     - 8, ``u_slice0`` to ``u_slice7``
     - 24,000 cells
     - one ``fakeram7_64x256`` (descriptors), eight ``fakeram_256x64`` (banks)
   * - Top
     - ``bharal_tlb``
     - 1
     - 13,000 cells of its own
     - none of its own

Every SRAM, clock gate and synchronizer is used through a wrapper
(``sram_desc``, ``sram_bank``, ``clock_gate``, ``sync_cell``). The replay queue
depth ``REPLAY_DEPTH`` is a parameter of ``tlb_slice``. It may be set from 8 to
24 and was planned at 16. Trial synthesis gave 26,600 cells at 8, 29,100 at
12 and 32,900 at 16, so it is set to 8, the depth nearest the planned size and
the only one that keeps the planned outline at 54% utilization. Throughput does not depend on it, and miss tolerance
does.

Translation
-----------

A footprint is the 2x2x2 texel neighbourhood whose low corner is (x, y, z) at
mip level m. Its eight corners, slots {dz, dy, dx}, fall in at most two tiles
per axis, so at most eight tiles. Tiles are Morton-interleaved across eight
banks: tile (tx, ty, tz) is held in bank {tz[0], ty[0], tx[0]}, and the distinct
tiles of one footprint always fall in distinct banks. A slab is the aligned
2x2x2 group of tiles (tx >> 1, ty >> 1, tz >> 1). One page-table line of 32
bytes maps a whole slab, entry b of the line for the slab's tile in bank b, so
a line fills one set in all eight banks at once.

The page table holds each unpacked mip as a full Morton cube of slabs. Mip 0's
cube edge is 2^L slabs, and each later mip halves it. The line of a slab at mip
m therefore lies at the page-table base plus the sizes of the cubes of mips 0
to m-1 plus the slab's Morton index. The sum of cube sizes is 8^L + 8^(L-1) +
... + 8^(L-m+1), a pattern of m ones three bits apart, so no per-mip offset is
stored and a volume 16,384 texels wide fits in one descriptor. Mips from the
first packed mip on lie in the packed tail and take the tail pages that the
descriptor gives, with no bank lookup and no miss.

Each axis is clamped to the mip's extent before the tiles are derived, so a
footprint at a volume's last texel repeats the edge tile for its outer
corners. The descriptor holds mip 0's extents for this. Without the clamp, x+1
at the right edge names a tile outside the volume, whose slab's Morton index
reaches into the next mip's cube.

Slice pipeline
--------------

The hit path is seven stages. A footprint accepted on edge 0 is loaded into
the east output register on edge 7, one cycle inside the limit of 8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work in the cycle that ends on this edge
   * - 0
     - ``in``
     - west input register
   * - 1
     - ``desc``
     - descriptor macro read, address from ``in`` through the BIST mux
   * - 2
     - ``dreg``
     - descriptor fields registered, last texel of the mip
   * - 3
     - ``tile``
     - clamp, tile coordinates, bank sets and tags, slab keys, tail redirect
   * - 4
     - ``bank``
     - eight bank reads, merge compare of the slab keys against the tracker
   * - 5
     - ``hit``
     - tag compare, residency, merge with the grants of the footprint ahead,
       slabs that still need an entry
   * - 6
     - ``order``
     - tracker allocation, replay queue entry or pass-through to ``out``,
       fill forwarding
   * - 7
     - ``out``
     - bank-to-slot selection, east output register

Data of a footprint is kept in bank order through the pipeline and the replay
queue. Slot k = {dz, dy, dx} reads bank p ^ (k & c), where p holds the low
bits of the first tile in each axis and c marks the axes in which the
footprint crosses a tile. A fill's entry b therefore goes straight to bank
slot b of every waiting footprint, and the only bank-to-slot multiplexer sits
in front of the output register.

Misses, fills and order
-----------------------

The miss tracker has eight entries, one for each outstanding slab. In ``bank``
the footprint's slabs are compared with every valid entry and with the slabs
that the footprint two ahead is being granted in ``order``, and in ``hit`` with
the grants of the footprint one ahead, so a slab is never requested twice.
Because a footprint has at most two slab coordinates per axis, the compare is
made per axis and combined. New slabs are allocated in ``order`` while entries
are free, and each new entry sends one request on the miss port, in the order
in which the entries were granted. Allocation
sat in ``hit`` in the first RTL, where the merge, the grant and the tracker
write took 1,233 ps behind the bank read. An entry freed by a fill is not
granted in the next cycle, because the fill's line reaches the replay queue
two cycles after the bank write. The miss port runs on credits, one for each entry of the slice's
request buffer at the arbiter, so no ready signal crosses the column within a
cycle.

The replay queue holds footprints in request order. Each entry keeps the
footprint and, for each bank slot, its page and resident bit, the tracker entry
that it waits for, or a mark that its slab is not yet allocated. While the
queue is empty an all-hit footprint passes through it to ``out`` in the same
cycle. While it is not empty every footprint waits behind the others, and the
head leaves when all its slots are known. Fills are forwarded into the queue and into ``hit`` and ``order`` in the
same cycle, so a footprint that merged into an entry cannot miss that entry's
fill. A freed tracker entry is not reallocated while a footprint in the
pipeline can still refer to it.

Re-injection is a standing condition. In any cycle in which the oldest queue
entry with unallocated slots exists, a tracker entry is free, no other copy is
on its way from ``in`` to ``hit`` and the ``in`` slot is not reserved, that
footprint is sent again through ``in`` ahead of new input, and its lookup
updates its own queue entry.

``fp_ready`` is registered and follows a count of free queue entries that
includes every footprint that a registered ``fp_ready`` may already have
admitted, so the queue never overflows. It is also low while the queue holds
entries none of which waits for a fill or a tracker entry. A footprint with all
slots known that enters the queue on the edge on which the last older entry
leaves passes straight through, as into an empty queue. Without that rule,
one miss at full rate would leave the queue holding about eight resolved
entries for good, since input and output then run at the same rate, and every
later hit would take about 14 cycles.

A fill header reaches the slice four cycles ahead of its line. It reserves the
one ``in`` slot whose bubble reaches ``bank`` in the cycle in which the line is
written, and neither new input nor a re-injection may use that slot, so no
macro sees a read and a write in one cycle.

Control operations
------------------

Invalidation and commit act on all eight slices together. Each first stops
input and waits until no footprint remains in any stage, in the replay queue
or in the tracker, counted by the returned queue credits. Waiting only for the
queue and tracker is not enough, because footprints already past ``in`` would
still allocate entries from the old descriptor.

* An invalidation then reads and rewrites every set of the eight banks,
  clearing the entries of its volume, reports done and restarts input.
* A commit is two broadcasts. The commit sweep drains and clears the volume's
  entries as an invalidation does, reports done and keeps input stopped. Once
  all slices have reported, the commit write carries the staged descriptor on
  the data bus four cycles after its header. The slice writes it, reports done
  and restarts input. Splitting the commit means no slice has to hold 256 bits
  of descriptor while it drains, and sweeping the volume first means no bank
  entry built from the old page table or tile shape survives the commit.

Each operation carries a sequence bit, and a slice reports done by setting
``bc_done`` to it. After reset, and after BIST mode ends, each slice writes all
64 descriptor words invalid and clears all 256 bank sets before it raises
``fp_ready``, because neither macro has a known state.

Top level
---------

The control port is AXI4-Lite on ``ctl_clk``. It holds the 256-bit descriptor
staging register and hands COMMIT and INVALIDATE to the operation sequencer.
The sequencer runs on ``clk`` and is reset with the core, and holds the
sequence bit and an operation-busy flag. A reset of the control port alone
therefore cannot start a second operation while the slices are still busy with
the first: the write channel stays not ready until the sequencer is idle. A
core reset that cuts off an operation ends it with SLVERR.

The miss arbiter holds a request buffer of four entries for each slice, takes
one request a cycle in round-robin order, returns a credit to the slice and
sends the request on the L2 port with the ID {slice, tracker entry}. L2
responses may return in any order and are always accepted. The broadcast bus
carries fills, commit sweeps, commit writes and invalidations: a header with a
strobe for each slice, and 256 data bits four cycles later. Fills take
priority over control operations. While the sequencer's header waits for the
bus, the arbiter loads no new request, so the fills already asked for end and
the header takes the first cycle without one; requests resume once it is sent. The bus runs north over the column on M7 and
is registered in the channels where timing needs it, with header and data
delayed alike.

The TAP follows IEEE 1149.1 with IDCODE, BYPASS, TEST_CTRL, BIST_START and
BIST_STATUS. The test control register selects functional, shift, capture or
BIST mode. ``test_mode`` and ``scan_en`` have flops of their own, loaded at
Update-DR from the shifted value, so they are static: the test program changes
between functional, shift and capture only while ``clk`` is stopped, and a
change between functional and BIST loads 0 into both again. BIST runs with
``clk`` running, so BIST mode and the start request are synchronized into
``clk``. Each slice runs March C- on its
nine macros in parallel, with a BIST multiplexer in front of each macro and a
comparator and sticky fail flag behind it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 943 ps, 10 ns in shift and capture
     - core clock of the top and all slices
   * - ``ctl_clk``
     - 1,886 ps, 10 ns in shift and capture
     - ``clk`` divided by two outside the unit, rising edges aligned at the
       pins, declared from ``clk`` and timed with it. Its tree is built to the
       insertion delay of the south strip's ``clk`` registers.
   * - ``tck``
     - 40 ns
     - asynchronous to both

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Test control
     - Levels
   * - ``func``
     - ``clk``, ``ctl_clk``, ``tck``
     - functional
     - top, slice
   * - ``bist``
     - as ``func``
     - BIST running
     - top, slice
   * - ``shift``
     - ``clk`` and ``ctl_clk`` at 100 MHz, ``tck``
     - scan enable 1
     - top, slice
   * - ``capture``
     - as ``shift``
     - scan enable 0
     - top, slice
   * - ``jtag``
     - as ``func``
     - test control outputs free
     - top

``rst_n`` is synchronized at the top and pipelined to each slice, where every
functional flop takes it as a synchronous reset. Paths from the test control
register and between ``tck`` and ``clk`` are crossings with a bounded delay,
never timed as synchronous.

Floorplan
---------

The slice is about 255 x 85 um (3:1). Its macros take 7,174 um2: eight banks
of 16.72 x 42.0 um and one descriptor macro of 33.25 x 46.8 um. At the planned
24,000 cells and about 0.19 um2 a cell with taps, the cells take about
4,600 um2, so 54% utilization needs about 21,800 um2 of core, and a 3:1
outline of that area is 256 x 85 um. The outline is fixed at RTL freeze from
the measured cell area.

Data flows west to east. The descriptor macro sits at the west end beside the
input register. The eight banks form one row along the north edge, in four
mirrored pairs whose pin edges face a shared channel, with the tile logic
west of them and the result selection and east output register east of them.
The tracker, replay queue, fill logic and BIST engine sit in the band along
the south edge, next to the miss and broadcast pins. Each macro's pin channel
leaves room for hold buffers on every input.

The unit is the slice column, slice 0 at the south, with a channel of 10 um
below each slice (the specification's limit) and a south strip of 30 um. Eight
slices of 85 um, eight channels and the strip give 790 um, and the slice width
plus strips of 5 um on the west and east edges gives 265 um, so the unit is
265 x 791 um with 1 um above the last slice for the core margin. The south strip holds the arbiter, the control port, the
TAP, the BIST controller, the reset synchronizers and the L2, control and JTAG
pins, with the scan pins of the top's own chains. The scan pins of the slice
chains (``scan_in[63:0]`` and ``scan_out[63:0]``) are on the west edge at each
slice's height, against the requirement's test pins on the south edge, a
listed miss. The west and east strips hold a buffer for every footprint and
result port. Slices route signals and power on M1 to M6, with power pins on their M6
straps. The top routes signals on M1 to M7 and its power grid uses M7 straps
down to the slices' M6 pins, and M8 and M9 straps.

Power
-----

Supply comes from a bump array at 50 um pitch with VDD and VSS alternating.
The static IR limit is 3% per rail at 1.25 times the heavier of the full-rate
all-hit workload and BIST on all macros. Drop is linear in load, so this is
2.4% at the workload's own power, shared as 0.6% inside a slice and 1.8% from
bump to slice pin at the top. Each macro is taken at 2.5 mW when it reads every
cycle, 180 mW for the 72 macros.

The BIST load is every macro at that 2.5 mW, 180 mW for the 72 macros, plus the
slices' logic while the March test runs on all of them at once. The IR check
runs at both loads against the same limits, 0.6% in a slice and 1.8% at the top
at each load's own power, since 3% at 1.25 times the heavier load is 2.4% at
that load's power. ``make ir-bist-slice`` and ``make ir-bist-top`` measure the
BIST load and print it beside the functional one. In ir-bist-slice on the slice
of cd61f39 the BIST load drew 59.93 mW against the functional 59.89 mW of
slice-signoff-3, with the same worst drop of 0.27% on VDD, both estimates
because the SRAM views are typical-only. On the signed-off slice of
slice-route-8 the BIST load is the heavier, 60.1 mW against 59.98 mW, and both
drop 0.28% (0.242% on VDD, 0.280% on VSS).

The bump map follows from the die. It has as many columns and rows at 50 um as
fit with each 16 um pad inside the die, centred on it: 5 columns and 16 rows on
the 265 x 791 um die, 80 bumps, 40 a net, the first at 32.5, 20.5 um.
``scripts/bump_map.tcl`` computes it for both the power stage and the sign-off
sources. Away from the edges no point lies more than 50 um from a bump of
either net, and along the edges no more than 54 um, but the die's corners lie
up to 78 um from the nearest bump of the net that does not own the corner bump.

The top's grid is sized from the current. The unit drew 489.7 mW in
top-signoff-4 (an estimate, because the SRAM views are typical-only), 700 mA at
0.7 V, so each bump carries about 17.5 mA and each slice about 86 mA. The limit
at the top, 1.8% of 0.7 V, is 12.6 mV from bump to slice pin. Sign-off takes
every metal from M7 to M9 at 0.40 ohm a square and each V6 or V7 cut at
8.2 ohm, each V8 cut at 6.3 ohm.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Sizing
     - Current
     - Drop
   * - M8 and M9 mesh, spreading from each bump
     - 1.8 um straps on a 10 um pitch a net on both layers, 2.2 ohm a square
       each way
     - 17.5 mA a bump over about 5,200 um2
     - about 7 mV
   * - V8 array at each M8 and M9 crossing
     - cut pitch 0.114 um, about 200 cuts
     - under 1 mA
     - under 0.1 mV
   * - M7 strap between M8 straps
     - 0.544 um on a 10.8 um pitch, at most 5 um of run to an M6 pin
     - about 0.4 mA a strap segment
     - about 0.5 mV
   * - V6 array at each M7 crossing with a slice M6 pin
     - cut pitch 0.078 um, about 20 cuts
     - 0.22 mA (86 mA over 24 straps and 16 pins)
     - under 0.1 mV

The mesh's drop comes from a point source in a sheet of resistance R, which
drops I R / 2 pi (ln(b / a) - 1/2) from the pad (a of about 8 um) to the edge of
its share (b of about 41 um). With the previous mesh of 1.6 um straps on a
25 um pitch (6.3 ohm a square) that is 20 mV, 2.8%, before the rows of bumps
that were missing over slice 7, and top-ir-4 read 7.72% (VDD) and 13.41% (VSS)
on it. At 2.2 ohm a square the mesh takes about 7 mV, and the whole path about
8 mV (1.1%), which leaves margin under the 1.8%.

Sign-off's ir check read 3.48% on VDD and 3.46% on VSS on this mesh (top-signoff-6), with the
worst points at the slices' centres. The check hands a slice's whole current to the centre of its
pin shapes, so that it enters the grid through the one M7 strap pair over the slice's middle line.
Solved again with each slice's current spread over its M6 pin shapes (``make ir-spread``, the
shapes cut into 10.8 um pieces, one under each M7 strap pair), the same layout drops 9.1 mV
(1.295%) on VDD, near the estimate above, and 6 mV on VSS away from two spots. Those spots are
the top rows of the channels below slices 1 and 2, whose VSS rail no M5 strap reached (20.0 mV
below slice 1): the core grid stops at the slices' 1 um halo. A grid that stops 0.5 um from the
slices puts a strap via on that rail; the layout built with it (top-route-7) stopped in global
routing, so this is still open (``runs/top-route-6.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Cycle
     - 943 ps less 30 ps setup uncertainty and the 5% derate leaves about
       865 ps of logic and wire
   * - Macro stage
     - clock-to-output 218 ps plus the 10% derate of a typical-only view,
       about 240 ps, then at most about 500 ps to the next register
   * - Unit port delays
     - footprint inputs 380 ps, ``fp_ready`` and results 425 ps, L2 510 ps
       each way, control port 940 ps against ``ctl_clk``, test ports 40% of
       their clock's period
   * - Hit latency
     - 7 cycles, 8 allowed
   * - Throughput
     - one footprint a cycle a slice with all hits, 64 tile translations a
       cycle for the unit
   * - Vt and hold
     - SLVT at most 32% of cells, hold buffers under 8% of cell area, at each
       level

Test
----

Every functional flop is a scan flop. The TAP and the test control flops are
not scanned, because they hold the test configuration while the chains
shift. Each slice has eight chains and the top has four, each ordered from
placement and within 5% of the longest chain at its level. A slice chain runs
from a top scan pin through top buffers into its slice and back out, with no
top flop in between. A lockup latch is placed wherever a chain changes clock
or crosses a partition boundary. Shift and capture run at 100 MHz. BIST is
shown by simulation on the final netlists, with a run in which an injected
macro fault is reported for that macro alone.
