Physical flow
=============

The slice ``tlb_slice`` and the top ``bharal_tlb`` are built by the same chain of stages.
OpenROAD-flow-scripts (ORFS) synthesizes each level, and the project's own Tcl stages then run
in OpenROAD from the floorplan to the GDS. The slice is built first. Its routed database gives
an abstract (a LEF and one Liberty file per corner), and the top places its eight copies
``u_slice0`` to ``u_slice7`` from that abstract as macros and streams the slice's GDS into its
own.

Running the flow
----------------

You run the flow from the repository's root. Every target runs the stages before it when their
inputs have changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-slice``
     - Slice netlist and its cell count by unit
   * - ``make floorplan-slice``
     - Slice floorplan, macros, pins, power grid and scan flops
   * - ``make place-slice``
     - Placed slice and its reports
   * - ``make route-slice``
     - Slice clock tree, scan chains, repair, routing, fill and GDS
   * - ``make abstract-slice``
     - Slice LEF and the slow, typical and fast Liberty views of the routed slice
   * - ``make abstract-slice-placed``
     - The same views of the placed slice, for an early top run
   * - ``make synth-top``, ``make floorplan-top``, ``make place-top``, ``make route-top``
     - The same stages for the top
   * - ``make place``, ``make route``
     - Both levels through placement or to the GDS
   * - ``make check-floorplan``
     - The floorplan check on the placed slice
   * - ``make check-floorplan-bad``
     - The floorplan check on a broken slice, which must fail

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLOW_THREADS``
     - empty
     - Threads of every stage, passed to ORFS as ``NUM_CORES`` and to OpenROAD as
       ``-threads``. Left empty, each stage runs on the count of the recorded run
       (``FLOW_THREADS_<level>`` and ``FLOW_THREADS_<level>_<stage>`` in ``mk/flow.mk``: the
       slice on 6 with its detailed routing on 14, the top on 14 with its final and gds
       stages on 8). The count is not part of a stage's hash. A rebuild does not repeat a recorded
       layout exactly at any count: the slice's repair stage writes its database in another
       internal order from run to run, even on one thread (repair-order-1), and the next
       stage's repairs then choose other cells (release-try-2). The detailed router gave the
       same markers after two passes at 6 and 14 threads on one input (threads-1)
   * - ``REPLAY_DEPTH``
     - empty
     - Overrides the slice's ``REPLAY_DEPTH`` for a trial synthesis, e.g.
       ``make synth-slice REPLAY_DEPTH=8``. Left empty, the RTL default is used. The setting
       is part of the synthesis hash, so the next run without it synthesizes again.
   * - ``SLICE_RTL``, ``TOP_RTL``
     - ``rtl/common`` and ``rtl/slice``, ``rtl/common`` and ``rtl/top``
     - Source lists, taken by wildcard
   * - ``SLICE_SDC``, ``TOP_SDC``
     - ``constraints/tlb_slice.sdc``, ``constraints/bharal_tlb.sdc``
     - Constraints, in ps and fF
   * - ``SLICE_VIEW_STAGE``
     - ``abstract``
     - The slice views that the top reads: ``abstract`` (routed slice) or ``abstract_placed``
       (placed slice, ideal clock), which CI uses because it does not route the slice

The top's list leaves out ``rtl/slice``. The slice is a black box there, taken from the Liberty
cell of its abstract, and the front end would otherwise keep the RTL's ``REPLAY_DEPTH`` parameter
on each instance, which the cell does not have.

Everything is written under ``build/<level>/``: a database for each stage, a log for each stage
in ``logs/`` with the stage times in ``logs/times.txt``, the reports in ``report/`` and the ORFS
work area in ``orfs/``. Lines that begin with ``flow:`` in a log carry the stage's main figures,
and the make output repeats them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - synth
     - ``synth.odb``, ``synth.v``
     - ORFS synthesis, cell count by unit in ``cells.txt``
   * - floorplan
     - ``floorplan.odb``
     - Die, core, tracks, tie cells, and the outline height that the synthesized area needs
   * - macros
     - ``macros.odb``
     - Macro placement, rows cut around the macros, taps
   * - pins
     - ``pins.odb``
     - Pin placement
   * - pdn
     - ``pdn.odb``
     - Power grid (at the top, with the bump map and its sign-off sources)
   * - scan
     - ``scan.odb``
     - Every functional flop replaced by its scan twin
   * - gplace
     - ``gplace.odb``
     - Port buffers, timing-driven global placement, ``repair_design``, utilization
   * - dplace
     - ``dplace.odb``
     - Detailed placement and mirroring
   * - report
     - ``report/``
     - Timing at SS, utilization, congestion estimate and a picture
   * - cts
     - ``cts.odb``
     - Clock trees, constraints read again with the tree built
   * - stitch
     - ``stitch.odb``, ``stitch.v``, ``scan_chains.txt``
     - Scan chains ordered by leaf clock net and place, lockup latches at clock changes
   * - repair
     - ``repair.odb``
     - Slew, setup and hold repair at both corners
   * - groute
     - ``groute.odb``
     - Global routing, repair on routed parasitics
   * - reroute (top)
     - ``reroute.odb``
     - Global routing in a session of its own, corridors for detoured nets
   * - droute
     - ``droute.odb``
     - Detailed routing
   * - eco
     - ``eco.odb``, ``eco.spef``
     - Timing repair on the routed database and its extracted wires (the slice: Vt swaps; the top:
       also clock-leaf moves, delay buffers and hold cells, with the touched nets routed again)
   * - hold_swap (top)
     - ``hold_swap.odb``
     - Vt swaps for hold against sign-off's input reference at each corner, and SLVT drivers for
       slow ``tck`` clock pins; no wire moves
   * - hold_trim (top)
     - ``hold_trim.odb``, ``hold_trim/``
     - Removes the hold cells that flat timing of the unit, in every mode at SS and FF, leaves
       with 10 ps to spare; the changed nets routed again
   * - hold_fix (top)
     - ``hold_fix.odb``
     - A delay cell ahead of each register pin still under 3 ps of hold slack, routed as the eco
       stage routes
   * - final
     - ``final.odb``, ``final.v``
     - Fill cells, supply connections, the DEF for the GDS
   * - gds
     - ``final.gds``
     - The GDS, streamed by ORFS's KLayout script with the cells' and the slice's GDS
   * - abstract (slice)
     - ``abstract/``
     - ``tlb_slice.lef`` and ``tlb_slice_{slow,typical,fast}.lib``

A stage is run again only when the hash of its inputs has changed. The hash covers the stage's
script, the common stage procedures, the level's ``config.mk``, the constraints, the stamp of
the stage before it and the make settings that reach the tools. Synthesis also hashes the RTL,
and the top's stages hash the slice's abstract. File times are never used, because every
checkout lays the tree anew. Each stamp is written only after its stage succeeded, so a failed
stage runs again next time. To force a stage, delete its ``.stamp`` file.

Synthesis
---------

Synthesis runs at the slow corner (``CORNER = WC``) with LVT, RVT and SLVT cells. The stock adder
map is off (``ADDER_MAP_FILE`` empty), ``SYNTH_ARGS = -noabc`` drops Yosys's own mapping pass and
``ABC_AREA = 1`` selects the ABC script that maps for delay. ``DFFHQx4`` and ``DFFLQx4`` have no
scan twin, so they are added to ``DONT_USE_CELLS`` on make's command line, where the platform's
own list cannot overwrite them. ``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0``
keeps every module, so that ``cells.txt`` can list cells, flops and area for each unit. The count
also gives the Vt mix, and the stage fails when SLVT cells exceed 32% of all cells.

Slice floorplan
---------------

The slice is 255 x 85 um with a core margin of 0.54 um (two rows), which gives a core of
21,252 um2. Its nine macros take 7,174 um2, a third of the core:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_64x256`` (descriptor)
     - 33.25 x 46.8
     - 1
     - 1,556
   * - ``fakeram_256x64`` (bank)
     - 16.72 x 42.0
     - 8
     - 5,618

Utilization is standard-cell area with taps, plus macro area, over core area, measured after
global placement. At the target of 54%, the slice holds 0.54 x 21,252 - 7,174 = 4,302 um2 of
cells. The check allows 2 points either way, which is 425 um2 or 10% of the cell area. Moving
the outline by one row (0.27 um of height) moves utilization by 0.17 points, so a drift beyond
the tolerance is corrected by resizing the outline rather than by the placer. The floorplan stage
prints the height that would give 54% at the synthesized area, counting the scan twins (25%
larger than the plain flops) and the taps (about 1% of the core), so you can set ``DIE_HEIGHT``
at RTL freeze.

Data flows west to east. The macros are placed by the script from their queried sizes and the
settings below, all in microns.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``MACRO_HALO``
     - 2.0
     - Keep-out round each macro, left without rows so that the M4 pin stubs leave the macro
       before the first cell
   * - ``INPUT_COLUMN``
     - 11.0
     - West of the descriptor macro, for the 65-bit input register and the footprint pins'
       buffers
   * - ``DESC_CHANNEL``
     - 12.0
     - East of the descriptor macro, which faces its pins east. Its 265 inputs need about five
       hold buffers each (265 x 5 x 0.073 um2 = 97 um2) and the descriptor register up to 93 um2.
       Within the halos this leaves 8 x 46.8 um, filled to about 50%.
   * - ``BANK_CHANNEL``
     - 8.32
     - Between the two banks of a pair, whose pin edges face each other. Two halos and 4.32 um
       (80 sites) of rows take the hold buffers of both banks (2 x 75 x 5 x 0.073 um2 = 55 um2)
       at 30% of the channel, leaving room for the bank registers and the pin escapes.
   * - Gap between pairs
     - 4.0
     - Two halos, back to back, without rows
   * - ``RESULT_COLUMN``
     - 14.0
     - Smallest width left east of the banks for the result assembly and the east output
       register (18.6 um are left)

The descriptor macro sits at the west end, flush with the north edge of the core and mirrored
(``MY``), so that its pins face east. The eight banks form one row along the north edge in
index order, as four pairs of ``MY`` and ``R0`` copies whose pin edges face the pair's channel.
The band of about 40 um below the banks holds the tracker, replay queue, fill logic and BIST
engine. The fakeram pins need 50 ps of hold at every corner, which is about five buffers an
input, and the channel widths above allow for that.

.. list-table:: Slice pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``fp_*``
     - west, in bit order
     - M4
   * - ``res_*``
     - east, in bit order
     - M4
   * - ``test_mode``, ``scan_*``, ``bist_*``
     - south, west of the banks
     - M5
   * - ``mreq_*``
     - south, from the first bank to the middle
     - M5
   * - ``clk``, ``rst_n``
     - south, middle
     - M5
   * - ``bc_*``
     - south, east of the middle, in bit order
     - M5

The slice routes signals on M2 to M6 (clocks on M4 to M6) and keeps its supply within M6.

Top floorplan
-------------

The top is 265 x 791 um. The slices stand in one column, slice 0 at the south, at a pitch of
85 + 10 um. Below slice 0 are a 10 um channel and the 30 um south strip, and 1 um of core margin
lies above slice 7, so 30 + 8 x (10 + 85) + 1 = 791 um. A strip of 5 um on the west and east
sides holds one buffer for every footprint and result port. ``place_macro`` snaps each slice onto
the routing tracks, so the slices stand at x = 5.04 um and the channels are 9.984 to 9.992 um
wide. The top's halo round each slice is 1.0 um, which leaves about 8 um of rows in each channel
and 3.5 um in the side strips.

Each channel is 10 um, the specification's limit. The macro stage sets each slice one channel
above the one below it and lowers a slice that place_macro's snap sets too high, so that no
channel exceeds 10 um. At 8 um the global route of the f1a2220 top left a wire overflow of 23,031
in the channels (``runs/top-channels-and-grid.rst``); at 10 um, with the grid of this flow and
the layer adjustments below, CUGR left none on the placed top of top-trial-5 and a wire overflow
of 23 on top-route-6, whose detailed route ended clean (``runs/top-route-6.rst``).

Each footprint and result pin is placed on the track nearest to the slice pin that it feeds, so
that each port runs straight through its buffer in the strip, in slice order. Each slice's scan
ports go on the west edge at the height of the slice's scan pins, because from the south edge the
upper slices' scan outputs missed their 40% budget by up to 0.86 ns. The clocks and
resets sit in the middle of the south edge, with the JTAG pins and the top's four scan chains
west of them, the L2 port just west of the middle and the control port east of it. The top routes signals on M2 to M7,
and the broadcast bus crosses the column on M7, the only signal layer above the slices.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - Rails, 0.54 um pitch
     - Rails in the strips and channels
   * - M5
     - 0.12 um straps, 1.8 um pitch, joined to the macros' M4 supply bars
     - 0.12 um straps, 5.4 um pitch, outside the slices
   * - M6
     - 0.288 um straps, 5.48 um pitch, the slice's power pins
     - 0.288 um straps, 5.4 um pitch, outside the slices
   * - M7
     -
     - 0.544 um straps, 10.8 um pitch, joined to every slice's M6 pins
   * - M8
     -
     - 1.8 um straps, 10 um pitch a net
   * - M9
     -
     - 1.8 um straps, 10 um pitch a net, VDD 2.5 um west of each bump column and VSS 2.5 um east

The slice's rails reach its M5 straps through single-cut stacks, and those stacks set most of its
drop. The M5 pitch of 1.8 um and an M6 pitch that puts the last pair under the top row keep the
drop near a third of the slice's 0.6% (``runs/slice-grid-and-clocks.rst``). The top's mesh is
sized from the current in the power section of the design specification. The bump map comes
from the die (``scripts/bump_map.tcl``): the power stage places the M9 straps under its
columns, stops if a bump has no strap of its net under its pad, and writes the sign-off sources,
eight points a strap along each pad, into ``build/bharal_tlb/bump_sources.toml``. Run
``make bump-map`` to copy them into ``signoff/bharal_tlb.toml``; ``make check-bump-map``
compares the two. The M7 pitch gives each slice's M6 strap a via pair every 10.8 um. The rows
stop 1 um from each slice (``MACRO_HALO``). With the core grid stopped there too, as up to
top-route-7, the last M2 to M5 via that fits lies one rail below the top row of each channel, whose VSS rail
is then fed only along the rows (``runs/top-route-6.rst``). The slices' macro grid therefore
has a halo of 0.5 um (``PDN_MACRO_HALO``), at which that rail gets its M2 to M5 via. The other
cure, cutting the top row of each channel (``CHANNEL_TOP_ROW_CUT``) at a 1 um grid halo, left an
overflow of 124 in global routing against 39 at 0.5 um (top-route-8a and top-route-8b). The V6
and V8 cuts are placed at 0.078 um and 0.114 um pitch because pdngen's default arrays break the via
spacing rules of the kit.

The top's whole grid stands before placement. On the top of cd61f39 the straps were built after
global routing, and the second global route then detoured nets round the column, up to 2.1 ns of
slew and a 1.37 ns setup miss at sign-off (``runs/top-route-4.rst``). Static drop is not analysed
in this flow. The platform gives M8 and M9 no resistance, so an analysis at the top needs
``set_layer_rc`` for them first. ``make ir-spread`` (``scripts/ir_spread.tcl``) solves the top's
grid after sign-off with each slice's current spread over its M6 pin shapes, cut into 10.8 um
pieces, because sign-off's ir check hands a slice's whole current to the centre of its pin
shapes (``runs/top-route-6.rst``).

Scan flops
----------

After the power grid, every functional flop is replaced by its scan twin of the same drive and
Vt (``DFFHQN`` by ``SDFH``, ``DFFLQN`` by ``SDFL``). ``swapMaster`` refuses masters with other
pins, so each scan flop is a new instance under the old name, which takes over the old nets. Both
kinds have only a QN output, so the function is unchanged while SE is low. SE is tied to the scan
enable (``SCAN_ENABLE``: the slice's ``scan_en`` port, at the top the net on ``u_slice0/scan_en``),
and SI to the flop's own QN, so that every QN already carries the load of one scan input. The
stitching stage reconnects SI by placement. A flop without a scan twin stops the stage, and flops
whose names match ``SCAN_EXCLUDE`` (the TAP at the top, ``u_tap/*``) are left as they are.

Placement and reports
---------------------

Global placement removes the synthesis buffers, buffers every port, places for timing at the
target density of 0.60 with one site of padding on each side of a cell, and repairs slew,
capacitance and fanout. The top places at a density of 0.70 and stops at an overflow of 0.20:
run at 0.60 to the placer's default stop of 0.10, its last iterations added a quarter to the
wire (485,000 against 387,000 um, release-try-3), and top-route-8 had escaped that only through
the placer's divergence check (gplace-density-1 in the record of top-route-11). Detailed placement follows with mirroring. The report stage times the
placed design at SS with the SDC's own derates and uncertainty, on parasitics estimated from
placement, and writes ``timing.rpt``, ``utilization.rpt``, ``congestion.rpt`` and
``placement.png``. The congestion estimate comes from a global route that is not kept, with
``CONGESTION_ITERATIONS`` rounds of rip-up (10 at the slice, 3 at the top, where each round takes
about a minute).

Every layout stage reads the constraints in a mode of its own. The slice's ``flow`` mode leaves
``test_mode``, ``scan_en`` and ``bist_mode`` free at the functional clock, and the top's stages
use its ``jtag`` mode, which leaves the test control register free. Repair then sees the shift
paths and the BIST paths as well as the functional ones, and the timing views keep the scan arcs.

Clock trees
-----------

The tree builder estimates clock wires on M5 (``set_wire_rc -clock -layer M5``), where they are
routed, in place of the platform's mean of 51 ohm/um. Its buffers are LVT ``BUFx4``, ``BUFx8`` and
``BUFx12``, with ``BUFx12`` at the root, and leaf clusters of 12 sinks at most within 30 um. At
the slice, the builder puts the clock gates on a tree of their own, which it balances against
the registers by their subtrees' insertion delay, and the fakeram clocks stay on the tree
(``CTS_DETACHED_MACROS`` empty). Every slice clock net is then routed at twice the width and
spacing on M4 to M6 (``clock_2w2s``). The builder ends the small trees under the clock gates with
buffers that drive about nine registers over some 30 um, and on such a leaf the wire alone took
the slew from 16 ps at the buffer to 63 ps at TT at the farthest register.

The top builds its clock ``clk`` in two tiers, because one H-tree over the column clocked
neighbouring registers 200 ps apart (``runs/top-clock-and-routing.rst``). A trunk of ``BUFx12``
buffers runs up the column's axis, one in the south strip and one in each channel. Each channel
and the south strip get a root buffer for the registers and clock gates nearest to them, and
each slice a buffer of its own, all fed from the trunk. The tree builder then builds local trees
under the roots, under every clock gate and for ``ctl_clk`` and ``tck``
(``clock_tree_synthesis -clk_nets``). Last, the stage measures the mean latency of each group at
SS and pads every group with ``BUFx4`` delay buffers until it lies within
``CTS_BALANCE_TOLERANCE_PS`` (14 ps, about half a delay buffer) of the latest. A group in which
no register is timed stops the stage. A slice counts at
its pin's arrival plus the mean register latency that the slice's abstract stage measured on the
routed slice (``tlb_slice_latency.txt``, 203.2 ps at SS), so that flat skew between top and slice
registers stays small. ``ctl_clk`` is one of the groups, because the constraints time the paths
between it and ``clk`` as one clock.

Note that the constraints must be read again once the tree is built. The port budgets count from
the registers' mean clock arrival, which is 0 with ideal clocks, and a repair that keeps the old
budgets sees every input path short by the whole insertion delay. On the slice that took 10,525
hold buffers.

Scan chains
-----------

The stitching stage runs after the tree, so that it can order each chain by leaf clock net. It
groups the scan flops by clock domain (port and edge) and leaf net, orders the groups along bands
across the long side of the core (snaking along each band) by their centres, and the flops within
a group the same way. Each synchronizer's first stage (``SCAN_SYNC_FIRST``) is then followed by
its own second stage (``SCAN_SYNC_PAIR`` maps the one name onto the other), so that the first
stage feeds one register only, through its data and its scan input, also in the modes that leave
the scan enable free. The ordered list is cut into ``SCAN_CHAINS`` chains whose lengths differ by
two flops at most, and a cut never falls between the two stages, so no chain ends on a first
stage. Most links join two flops of one leaf, which need no hold buffer.

A lockup latch (``DLLx1``, open while the launching clock is low) is put wherever a chain passes
from one clock domain to another, clocked by the launching flop's clock. No chain joins registers
of two partitions: each slice chain runs from a top ``scan_in`` port to a top ``scan_out`` port,
and the top's chains hold only top registers. The slice chains therefore end on their last flop.
A lockup latch there would launch ``scan_out`` on the falling edge, about 471 ps into the cycle,
and the output budget of the scan ports in the functional modes (40% of the period at the top,
so 566 ps after the mean clock arrival) leaves no room for that.

The stage writes ``scan_chains.txt`` (one line per chain: index, ports, flops and lockup
latches), which the scan shift simulation reads, and ``stitch.v``.

Repair and routing
------------------

Repair runs at both corners in one session (``define_corners slow fast``): ``repair_design``,
setup repair with a margin of 10 ps, hold repair with a margin of 8 ps (hold inside a partition
reads a few ps worse in flat timing), then setup repair again on legal places. Global routing
uses a layer adjustment of 0.25 on M2 to M6 (M7 at the top). At the slice it repairs slew, setup
and hold again on routed parasitics, repairs slew once more with a margin of 30% (the timing
repairs change the loads), and reroutes what moved. At the top, hold repair in the repair stage
may use the kit's delay cells (``HB*xp67``), which the platform's list bars elsewhere.

The top routes globally with CUGR (``GRT_USE_CUGR = 1``) over the whole grid, with less capacity
taken off the upper layers (``GRT_LAYER_ADJUSTMENTS``), and repairs on that route's parasitics.
The stock router left M7 over the slices unused (0.06% of its demand) and put the column's
through wires on M3, which the slice abstract blocks, and its incremental route of the repaired
nets sent them round the column. A second CUGR route in the same session stops with
``GRT-0076``, so the ``reroute`` stage routes again in a session of its own to give the repaired
nets guides. Both routes detour some nets whose pins lie under an M7 strap pair
(``runs/top-grid-and-routing.rst``). The reroute stage reports every net whose guides leave its
pins' box by more than 20 um, and gives each of them a corridor 3 um wider than that box on
every layer below M7, where no slice stands, and on M7 one gcell column of its own, clear of the
supply straps' columns (each strap widened by its spacing and half a wire), the nearest to its
pins that holds fewer than two corridors. Over a slice an M7 wire can neither change layer nor
jog, and the detailed router's workers are a few gcells wide, so a wire that track assignment
puts beside or on a strap there stays on that track in every later pass: on top-route-12, guides
over the whole corridor left 77 markers and guides on both sides of the straps 6, nets shorted
to the straps and to each other over the whole height of ``u_slice6``
(``runs/top-route-12.rst``). The groute stage also puts a routing obstruction on M7 in the
0.16 um gap between the two straps of each pair, which holds a track that no wire can use (a
0.032 um wire needs 0.072 um to each strap).

At the top, the global-route stage repairs setup, then hold with the HB delay cells (up to 20%
more cells, with the hold margin of the repair stage), then setup again, on the routed parasitics,
and legalizes. Trial top-stages-2 showed why: the routed clock trunk and the column's detours
moved hold from -42 ps after the placement-based repair to -218 ps.

In both of the top's hold repairs the core clock's inputs are held ``INPUT_HOLD_PS`` (30 ps)
earlier than the SDC holds them (``flow/bharal_tlb/input_hold.tcl``). The inputs' budgets count
from the register nearest the mean clock arrival, which a session with both corners picks over
both at once and sign-off at each corner alone: on top-route-6 the flow's reference register at
SS stood 21.2 ps later than sign-off's, so that ``scan_in[3]`` into slice 0 read +2.9 ps of hold
in the flow and -18.3 ps at sign-off. Hold repair keeps each path's setup slack, so the earlier
hold adds no setup miss. On the global route's parasitics, before its repairs, the global-route
stage puts delay buffers ahead of the clock pin of any port register clocked more than the
port-skew limit less 10 ps before the mean arrival at SS (``flow/bharal_tlb/port_registers.tcl``,
for ``u_bus_stage3/bc_vol_out[2]``, 69.8 ps early in top-signoff-7). The placement's estimate of
the clock wires does not serve for it: on top-route-8a it put that register 79.0 ps after the
mean. The global-route stage's setup repairs leave out buffer removal, whose move stopped
top-route-8a with a segmentation fault. When the repairs' incremental global route loses a net
(GRT-0304) and a repair stops on RSZ-0074, as the first setup repair of top-route-11 did, the
stage's remaining repairs run on parasitics estimated from placement.

Detailed routing runs 64 iterations at most (``DROUTE_END_ITER`` in a level's settings lowers
that; the top uses 6, so that a layout that does not route clean still reaches sign-off, which
counts what is left) and fails on any unrouted net. The top's detailed routes (its droute, eco,
hold_trim and hold_fix stages, ``flow/bharal_tlb/eco_route.tcl``) run in rounds of at most four
passes and start a new round, at most two more, while markers remain: the fifth pass of
top-route-11's first route held one worker on one thread for 45 minutes while the process grew
to 34 GB. A new round's first pass reports each marker left by the round before twice, and no
later round on top-route-11 or -12 removed one; the eco stage therefore takes the wires (not the
guides) of the signal nets in the droute stage's markers ahead of its own route. The droute stage
runs its first round alone: on top-route-17 that round left 1 marker after 88 minutes on 14
threads, and the second round's first two passes took 32 minutes each over the whole die and left
2.

In the eco, hold_trim and hold_fix stages (``route_clean``, ``flow/bharal_tlb/route_markers.tcl``)
each round after the first runs in an OpenROAD session of its own (``route_round.tcl``) on the
database that the round before wrote to the stage's output. Within one session the detailed router
keeps the design that its first call read and does not see wires taken from the database
afterwards: top-route-13's eco stage, with its later rounds in its own session, reported the same
10 markers after each of its three rounds, while the database that it wrote held none of the
shapes that the markers named. Ahead of each later round, a signal net in a marker on M7 over a
slice moves its M7 run to the nearest gcell column clear of the straps with at least three free
tracks beyond the nets that the guides put there, joined to the old column on M6 in the channels
(over a slice M7 can neither jog nor change layer, so the track that track assignment gives is
kept for the whole slice); the marker nets and the signal nets of the cells within 1 um of each
marker lose their wires, since the router is deterministic and routes a net again among the same
wires the same way. A route that stops on DRT-1231 (a pin without an access point) goes on in a
session of its own as well, from the database as it was before that route, with the pin's net's
wires taken: top-route-13b's restart in the same session began at 1,030 markers where the route
had begun at 742. The droute stage's rounds still run in its one session.

A route in a session of its own starts again over the whole die whatever the database holds
(742 markers after the first pass of top-route-13b's second round), so the eco, hold_trim and
hold_fix stages run as many passes in their first session as ``DROUTE_END_ITER`` allows (seven;
the router stops once none is left), where the passes after the fourth work only round the
markers left: top-route-14's eco stage went 4,002, 508, 412, 10, 4, 2, 0. One such pass can still
hold a worker for a long time (22.8 minutes on top-route-15's fifth pass).

After the incremental global route of those three stages, nets that leave their pins' box by
more than ``GRT_DETOUR_LIMIT_UM`` get the reroute stage's corridors
(``straighten_incremental_detours``), and a net left so stops the stage: the stock incremental
router sent five nets that cross a slice round the column on top-route-14 (293 to 338 um of wire
where about 90 to 100 um serve), and sign-off read -175.1 ps of setup and 1.06 ns of slew on
them (top-signoff-14).

The eco stage times the routed database on its extracted wires, in the functional mode, as
sign-off does. The extraction runs in an OpenROAD session of its own, because
``extract_parasitics`` drops the router's patches from the database that it runs on. At the
slice it only swaps Vt flavors, which share their layout: cells of paths under 6 ps of setup
slack to SLVT, one cell of each path under 6 ps of hold slack one flavor slower while setup still
holds, leaf clock buffers whose registers see more than 80 ps of slew to SLVT, the drivers of
pins over 300 ps of slew to SLVT, and then the load cells of a net still over 300 ps to RVT, whose
input pins carry less capacitance, each while setup through it keeps 6 ps. On slice-route-9 an
SLVT ``BUFx10`` drove the 163 select pins of the BIST write-data mux ahead of the descriptor
macro, and sign-off read up to 328 ps at FF against 320 ps (slice-signoff-8); a split of that net
with a second buffer needed an incremental detailed route, whose first pass on the routed slice
ran at a fifth of the first route's speed (slice-eco-split-1, stopped at 20% after 18 minutes). At the top
(``flow/bharal_tlb/eco.tcl``) it also applies the clock stage's leaf rules to the built tree
(a narrow leaf whose buffer stands apart moves among its registers), moves a clock leaf's buffer
that is not the tree builder's (the resizer's wire buffers on ``tck``) to its registers' mean where
that at least halves the distance to the farthest one, gives the TAP's falling-edge inverter
strength 3 where it drives more than four clock pins, puts delay buffers ahead of
any port register clocked more than the port-skew limit less 10 ps before the mean, swaps the
test control register's fan-out to SLVT, and repairs hold with the HB delay cells, with the
inputs held ``INPUT_HOLD_PS`` earlier as before routing. Flat timing of the unit reads a further
34 ps less hold on the inputs into the slices than the views do, because a slice view's hold time
leaves out the derates on the slice's own clock tree (check-flat-6); the stage does not cover
that.

The ECO's hold repair (``repair_timing -hold``) stopped at -20.2 ps in its own view on
top-route-8 (RSZ-0064), with the ``l2_rsp_data`` inputs into ``u_broadcast/response_data_q``
unrepaired although their setup slack was 145.9 ps; sign-off then read -5.4 to -8.2 ps on them
(top-signoff-8). Up to three rounds now put a delay cell ahead of each register pin that the
repair leaves under zero slack: an ``HB2xp67`` where setup leaves ``ECO_MARGIN_PS`` and 80 ps,
else a ``BUFx2`` where it leaves that and 50 ps. The HB2xp67 adds about 74 ps at SS; with 30 ps
allowed for it, top-route-14 missed setup on 59 ``response_data_q`` pins by up to 50.0 ps
(top-signoff-14). ``hold_fix`` charges its cells the same way.

Two short stages follow the top's eco stage. ``hold_swap`` (``flow/bharal_tlb/hold_swap.tcl``)
finds each corner's reference register for the inputs as sign-off picks it, with that corner
alone, and holds the inputs earlier by the largest amount by which the two-corner session's
reference comes later (24.7 ps at SS and 17.0 ps at FF on top-route-8). It then slows one cell of
each path under 5 ps of hold slack by one flavor while setup keeps 6 ps, and swaps to SLVT the
driver of every ``tck`` clock pin with more than 50 ps of slew at SS: the TAP's nine
negative-edge registers hang on one INVx1, and read 67.0 ps at TT against 60 (top-signoff-8).
``hold_fix`` (``flow/bharal_tlb/hold_fix.tcl``) times the result the same way and puts a delay
cell ahead of each register pin still under 3 ps of hold slack, for paths with no cell to slow
(a scan input fed straight from the previous register's output, -7.9 ps at FF in
top-signoff-9); its placement and routing are the eco stage's, copied. When no register pin
needs a cell it writes its input unchanged and routes nothing (the detailed router otherwise
worked over the whole die for 70 minutes with nothing to do in release-try-3). Only new and moved cells are placed; every other
cell is locked. Each net whose pins changed or whose cells moved loses its wires and is routed
again, globally in incremental mode and then by the detailed router. The final stage places
the platform's filler and decap cells, connects every supply pin, and writes ``final.odb``, the
DEF from which the GDS is streamed, and ``final.v`` without fill and taps. The gds stage runs
ORFS's ``do-gds``, which streams the DEF with the cells' GDS (and, at the top, the slice's
``final.gds``). The fakeram macros have no GDS in the kit and stay empty cells
(``GDS_ALLOW_EMPTY = fakeram.*``).

A third stage, ``hold_trim`` (``flow/bharal_tlb/hold_trim.tcl``), runs between ``hold_swap`` and
``hold_fix`` and removes the top's hold cells that flat timing of the unit leaves surplus. A first
form of it (6d112b8) timed the inputs against the top's sign-off references: it took the hold
cells from 8.95% to 7.07% of the top's cell area with sign-off still passing (top-signoff-11),
but flat timing then missed hold on slice inputs (-14.9 ps at SS, check-flat-12), because the flat
session's input reference is the mean of every register, the slices' included, and the slices'
own clock trees carry their derates there; it was taken out (``runs/top-route-8.rst``).

The stage now times the trim flat, in the flat check's own sessions
(``scripts/checks/flat_timing.tcl``, with ``flow/bharal_tlb/hold_trim_session.tcl`` as its edit):
the top netlist of the stage's input with the slice's final netlist in each slice instance, the
top's wires extracted in the stage and the slice's from its abstract stage, joined at the
boundary as in the check, and the constraints of each of the five modes at the slow and fast
corners, ten sessions in all, five side by side (about 4.3 GB each). The driver
(``flow/bharal_tlb/hold_trim.py``) runs three rounds:

#. probe: the worst hold slack through each hold cell (named ``hold<N>`` by the repair) and the
   cell's delay; the cells with at least 10 ps to spare in every session are the candidates,
   ordered most spare first;
#. greedy: each session takes the candidates in that order and lets a cell go where every
   endpoint that the cell reaches, with the cells taken before it already gone, keeps 10 ps of
   hold slack once the cell's delay is gone too; a cell that goes has its delay set to zero.
   The test reads the endpoints' slack, not the slack at the cell's output, because sta updates
   arrivals at once after a delay changes but leaves the required times ahead of the change as
   they were (a first version that read the cell's own slack took cells in series that together
   left -2.8 ps once timed afresh). The cells that every session lets go are removed;
#. verify: those cells go at once in each session, the design is timed afresh, and the least
   hold slack through them must keep the 10 ps, with the session's worst hold slack no worse.

Removing fewer cells only lengthens paths, so a cell set that each session's greedy round
allows also keeps the margin in the others. Each removed cell's loads move to its input net, the
cell and its output net go, and the changed nets are routed again, globally in incremental mode
and then by the detailed router. As in hold_fix, the signal nets of the cells beside each removed
cell lose their wires ahead of the route, and the router goes round again, at most twice, while
markers remain (``flow/bharal_tlb/eco_route.tcl``, shared by both stages): top-route-10's trim,
without the first, stopped on DRT-1231 at a pin beside a removed cell, restarted over the whole
die and held at 298 markers. The 10 ps cover the merged nets' new wires, the slew that the
removed cell no longer restores, and sign-off's own extraction. The stage's sessions are the
flat check's script and settings; the check itself runs on sign-off's parasitics after the final
stage.

Slice abstract
--------------

``write_abstract_lef -bloat_occupied_layers`` writes the LEF from the routed slice, with M1 to
M6 obstructed over the whole slice. Each Liberty view is written by ``write_timing_model`` in an
OpenROAD run of its own that loads only that corner's libraries, because a run with both corners
loaded gives the fast view the slow clock-to-output. The views are timed on parasitics extracted
from the routed slice, with propagated clocks, and with the slice's SDC less its
``set_driving_cell`` lines, because the driver on the clock port would otherwise be counted into
every arc and hide hold at the top. The placed views (``abstract_placed``) use placement
estimates and ideal clocks. Figures that rest on the fakeram's single typical view are estimates.

Hand-off views
--------------

``make views`` writes the views of each level from its ``final.odb`` and ``final.gds`` into
``build/views/<level>/``. ``make views-check`` loads them as a chip integrator would and compares
their slack with the level's sign-off report, and ``make views-check-bad`` runs that check on a
broken set, which must fail.

.. list-table::
   :header-rows: 1

   * - View
     - Written by
   * - ``<level>.gds``
     - A copy of ``final.gds``
   * - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: pins, obstructions and the supply pins
   * - ``<level>.v``, ``<level>.pg.v``
     - ``write_verilog`` without and with supply pins, both without fill, tap and decap cells
   * - ``<level>_SS.spef``, ``_TT``, ``_FF``
     - One extraction with the platform's RCX rules, written for each corner
   * - ``<level>_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model``, one OpenROAD run a corner
   * - ``<level>_<mode>.sdc``
     - ``write_sdc`` in each mode of the level's sign-off configuration
   * - ``manifest.txt``
     - Each view with its source, the commit at build time, the database's hash and the run
       name given as ``VIEWS_RUN``

The views follow sign-off where it differs from the flow. Slashes that the clock tree builder
escaped in names are made plain, so that netlist and SPEF agree. The RCX rules hold one process
corner, so the three SPEFs are the same, and no via resistance, so the cuts take those of the
platform's ``setRC.tcl`` (V9 takes V8's value). The SPEF divider is ``|`` because the flat names
hold slashes. The kit's sequential Liberty is read with the condition
removed from the clock gates' fall arcs: in shift and capture, where ``scan_en`` is held, the
condition disables the gate's arc and the registers behind it lose their clock.

Each timing model reads its corner's SPEF with propagated clocks, in the mode of the level's
layout stages (``flow`` in the slice, ``jtag`` at the top) and without ``set_driving_cell``, as
the slice abstract does. The top's models read the slice views that the top was built on
(``VIEWS_SLICE_VIEWS``, ``build/tlb_slice/abstract``). Each mode's SDC is written with all three
corners loaded, so that the port budgets refer to one register for every corner, and in the
kit's units (ps, fF). On-chip variation and the recovery, removal and gated-clock checks are
timer settings, not constraints, and a user of the views sets them as sign-off does.

``make views-check`` reads, for each level, the technology, cell and view LEFs and each Liberty
view in OpenROAD, reports pin counts and areas, and fails where a view's signal pins differ from
the LEF's. It then times the netlist in sta with each mode's SDC, setup at SS and hold at FF on
that corner's SPEF, and fails where a figure is more than ``VIEWS_SLACK_TOLERANCE_PS`` (10 ps)
from the report's ``setup_slack_<mode>_SS_ns`` or ``hold_slack_<mode>_FF_ns``, where the views
do not come from the database that sign-off judged (the hash in the manifest against the one in
the report), or where a figure or report section is missing. After a new layout, sign-off
therefore runs before ``views-check``. The top's check also holds the slice views that it reads
against those that sign-off read.

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``VIEWS_DIR``
     - ``build/views``
     - Where the views and the check's logs go
   * - ``VIEWS_RUN``
     - empty
     - Run name written into the manifests
   * - ``VIEWS_DB_<level>``, ``VIEWS_GDS_<level>``
     - ``build/<level>/final.odb``, ``final.gds``
     - The layout that the views are written from
   * - ``VIEWS_SLICE_VIEWS``
     - ``build/tlb_slice/abstract``
     - Slice views read by the top's models, constraints and check
   * - ``VIEWS_THREADS``
     - 2
     - Threads of each OpenROAD and sta run

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the placed slice and the settings in
``flow/tlb_slice/config.mk`` to the floorplan targets. It prints one line for each check and
fails when any check fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - utilization
     - Within ``UTILIZATION_TOLERANCE`` (2 points) of ``TARGET_UTILIZATION`` (54%)
   * - keep-out
     - No cell within ``MACRO_HALO`` of a macro, every macro inside the core, two halos between
       macros
   * - pin-side
     - ``fp_*`` west, ``res_*`` east, every other signal pin south, ``clk`` and ``rst_n`` within
       a tenth of the width from the middle of the south edge
   * - orientation
     - Each fakeram's pin edge faces a free channel of at least ``BANK_CHANNEL``, and each bank
       faces another bank whose pin edge faces back
   * - layers
     - ``MAX_ROUTING_LAYER``, ``POWER_PIN_LAYER``, every pin and every supply wire within M6
   * - scan
     - No plain flop. Once a scan input reaches a scan flop, ``SCAN_CHAINS`` (8) chains from
       ``scan_in`` to ``scan_out`` through buffers and lockup latches, every scan flop on one
       chain, and the shortest chain within 5% of the longest. Until then the chains are
       reported as not judged.

``make check-floorplan-bad`` runs the check with ``tests/cases/floorplan_bad``, whose settings
raise the target utilization to 70% and the top layer to M7, and whose edit script turns the
first bank, moves ``fp_valid`` to the east edge, puts a buffer in the descriptor macro's halo
and adds a flop without scan. The target passes only when the check fails and names each of the
six checks.
