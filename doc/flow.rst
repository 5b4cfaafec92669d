Physical flow
=============

The slice ``tlb_slice`` and the top ``bharal_tlb`` are built by the same chain of stages.
OpenROAD-flow-scripts (ORFS) synthesizes each level, and the project's own Tcl stages then run
in OpenROAD from the floorplan to detailed placement. The slice is built first. Its placed
database gives an abstract (a LEF and one Liberty file per corner), and the top places its eight
copies ``u_slice0`` to ``u_slice7`` from that abstract as macros. Clock tree synthesis, routing
and the scan chain stitching follow in later stages that are not part of this flow yet.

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
   * - ``make abstract-slice``
     - Slice LEF and the slow and fast Liberty views
   * - ``make synth-top``, ``make floorplan-top``, ``make place-top``
     - The same stages for the top
   * - ``make place``
     - Both levels through placement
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
     - 6
     - Threads of every tool, passed to ORFS as ``NUM_CORES`` and to OpenROAD as ``-threads``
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
     - Power grid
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
   * - abstract (slice)
     - ``abstract/``
     - ``tlb_slice.lef``, ``tlb_slice_slow.lib``, ``tlb_slice_fast.lib``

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

The top is 265 x 775 um. The slices stand in one column, slice 0 at the south, at a pitch of
85 + 8 um. Below slice 0 are an 8 um channel and the 30 um south strip, so slice 7 ends at
30 + 8 + 8 x 93 - 8 = 774 um. A strip of 5 um on the west and east sides holds one buffer for
every footprint and result port. ``place_macro`` snaps each slice onto the routing tracks, so
the slices stand at x = 5.04 um and the channels are 8.0 +/- 0.02 um wide. The top's halo round
each slice is 1.0 um, which leaves 6 um of rows (22 rows) in each channel and 3.5 um in the side
strips. The 1,704 result buffers (BUFx2, 0.073 um2) then take 5% of the east strip.

Each footprint and result pin is placed on the track nearest to the slice pin that it feeds, so
that each port runs straight through its buffer in the strip, in slice order. The clocks and
resets sit in the middle of the south edge, with the JTAG and scan pins west of them, the L2
port just west of the middle and the control port east of it. The top routes signals on M2 to M7,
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
     - 0.12 um straps, 5.4 um pitch, joined to the macros' M4 supply bars
     - As the slice, outside the slices
   * - M6
     - 0.288 um straps, 5.4 um pitch, the slice's power pins
     - As the slice, outside the slices
   * - M7
     -
     - 0.544 um straps, 10.8 um pitch, joined to every slice's M6 pins
   * - M8, M9
     -
     - 1.6 um straps, 25 um pitch

The M8 and M9 pitch puts two straps of each net under every 50 um of the bump array, and the M7
pitch gives each slice's M6 strap a via pair every 10.8 um. The V6 and V8 cuts are placed at
0.078 um and 0.114 um pitch because pdngen's default arrays break the via spacing rules of the
kit. Static drop is not analysed in this flow. The platform gives M8 and M9 no resistance, so an
analysis at the top needs ``set_layer_rc`` for them first.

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
capacitance and fanout. Detailed placement follows with mirroring. The report stage times the
placed design at SS with the SDC's own derates and uncertainty, on parasitics estimated from
placement, and writes ``timing.rpt``, ``utilization.rpt``, ``congestion.rpt`` and
``placement.png``. The congestion estimate comes from a global route that is not kept, with
``CONGESTION_ITERATIONS`` rounds of rip-up (10 at the slice, 3 at the top, where each round takes
about a minute).

Note that the global router treats M7 above a slice as blocked, because the abstract obstructs M6
over the whole slice. With M6 left out of the obstructions, the router finds 4.98 million M7
resources at the top instead of 0.77 million. The top's estimate therefore routes every net that
crosses the column through the side strips and channels, and its overflow is far larger than a
detailed router would see on M7. Read the top's congestion figures as an upper bound until the
routing stage settles how the top crosses the slices.

Slice abstract
--------------

``write_abstract_lef`` writes the LEF from the placed slice. Each Liberty view is written by
``write_timing_model`` in an OpenROAD run of its own that loads only that corner's libraries,
because a run with both corners loaded gives the fast view the slow clock-to-output. The views
are timed with the slice's SDC less its ``set_driving_cell`` lines, because the driver on the clock
port would otherwise be counted into every arc and hide hold at the top. The clock is ideal at
this stage, so the views carry no insertion delay. Figures that rest on them, and on the
fakeram's single typical view, are estimates.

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
