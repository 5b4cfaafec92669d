Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added the cases SR-1 to SR-6. Each fault below was fixed in the
specification, and the last column names what covers it. The cases DD-1 to
DD-6 were found in the design after it had been laid out. DD-1 to DD-4 and
DD-6 are fixed in the RTL, and DD-5 is a target that the layout misses. The
slice that carries DD-1's fix is laid out and signed off (slice-route-12,
slice-signoff-11); the top that carries DD-2 to DD-4 and DD-6 (top-route-20)
is not yet laid out to GDS or signed off, so those four stay open in the
layout. Bench runs are named
``top:RUN`` for the unit's testbench and ``slice:RUN`` for the slice's.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A footprint whose slab found the tracker full was re-injected only when
       an entry freed. With eight slabs outstanding and several footprints
       waiting on a ninth, the free events run out, one footprint is never
       re-injected and ``fp_ready`` stays low for good.
     - serious
     - Re-injection is a standing condition, checked every cycle.
     - Murphi pipeline model, ``slice:misses``, ``top:misses``
   * - DR-2
     - ``fp_ready`` lowered only when free entries no longer cover the
       footprints in flight admits two more after the registered ready
       falls, so a queue of 16 needs 18 entries.
     - serious
     - ``fp_ready`` follows a credit count that includes what a registered
       ready may already have admitted.
     - RTL assertion on queue occupancy, ``slice:misses`` and
       ``top:misses`` with a 200-cycle L2, ``make sim-depths`` at 8 and 24
   * - DR-3
     - A re-injection takes the ``in`` slot that a fill header kept empty, so
       the single-port banks see a lookup and the fill's write on one edge.
     - serious
     - Fill and commit-write headers reserve their slot against input and
       re-injection.
     - RTL assertion on read and write together, ``slice:misses``
   * - DR-4
     - Reset cleared the banks but not the descriptors, so from unknown macro
       contents a never-committed volume could send an L2 read built from
       garbage. BIST also overwrote every descriptor.
     - serious
     - After reset and after BIST the slice writes all descriptors invalid
       and clears all bank sets before ``fp_ready`` rises.
     - ``slice:reset``, ``top:bist``, the four-state run, gate-level runs
       from all ones
   * - DR-5
     - A core reset during an invalidation left the control port waiting for
       done flags for good. A control port reset let old done flags complete
       a later operation early.
     - serious
     - Operations carry a sequence bit, the port is not ready while the core
       is in reset, clearing or in BIST, and a cut-off operation ends with
       SLVERR.
     - ``top:resets``, Murphi message model
   * - DR-6
     - A commit's bubble was timed for the bank stage, but the descriptor is
       read three cycles earlier, so the commit's data met a footprint's read.
     - serious
     - Commits drain the slice first and the write reserves its slot.
     - ``slice:control``, ``top:control``
   * - DR-7
     - The ``ctl_clk`` tree, built on its own, arrives about 0.5 ns before the
       top's ``clk`` registers, and about 265 crossing paths then need the
       whole hold-buffer budget.
     - serious
     - The ``ctl_clk`` tree is built to the latency of the south strip's
       ``clk`` registers.
     - Flat timing at SS and FF in ``func`` and ``capture`` (clock trees not
       built yet)
   * - DR-8
     - One offset per unpacked mip did not fit in the descriptor.
     - serious
     - Each mip is a full Morton cube of slabs and the offset is formed from
       the log2 of mip 0's cube edge.
     - ``slice:misses`` and ``top:misses`` at a high mip of a 16,384-wide
       volume, checking the L2 address
   * - DR-9
     - ``trst_n`` during BIST dropped BIST mode at an arbitrary point of a
       ``clk`` cycle, so macros left BIST in different cycles.
     - minor
     - BIST mode and start are synchronized into ``clk``, and BIST stops at
       the end of a macro operation before the clear.
     - ``top:bist_trst``
   * - DR-10
     - A miss handshake from slice 7 to the arbiter and back did not fit in
       one cycle.
     - minor
     - The miss port uses credits and a request buffer for each slice.
     - ``top:misses`` with all slices missing in one cycle, flat timing of
       the miss paths (not run yet)
   * - DR-11
     - A footprint waiting for re-injection could take slots from an old and
       a new descriptor across a commit.
     - minor
     - A commit drains the queue and tracker first.
     - ``slice:control``, ``top:control``
   * - SR-1
     - At a volume's last texel, x+1 names a tile outside the volume whose
       slab's Morton index lands in the next mip's cube, returning another
       mip's page.
     - serious
     - The descriptor holds mip 0's extents and each axis is clamped to the
       mip's last texel before tiles are derived.
     - ``slice:hits`` and ``top:control`` at x = 127 of a 128-wide volume
   * - SR-2
     - A commit's data passed on the bus while the slice was still draining,
       with no place to hold it.
     - serious
     - A commit is a sweep that drains and reports done, then a separate
       write with its data.
     - Murphi message model, ``slice:control``
   * - SR-3
     - After a control port reset alone, a new operation could reach slices
       still busy with the abandoned one.
     - serious
     - Sequence bit and busy flag live in the ``clk`` domain with the core,
       and the write channel stays not ready until the sequencer is idle.
     - ``top:resets``, Murphi message model
   * - SR-4
     - The drain condition ignored footprints still in the pipeline, which
       then allocated entries from the old descriptor.
     - serious
     - The drain waits until every queue credit has returned.
     - ``slice:control``, Murphi pipeline model
   * - SR-5
     - After one miss at full rate the queue never empties, so every later hit
       took about 14 cycles.
     - serious
     - ``fp_ready`` is low while the queue holds only resolved entries.
     - ``slice:latency_after_miss``, ``top:latency_after_miss``
   * - SR-6
     - After a commit, footprints still hit bank entries built from the old
       page table and tile shape.
     - serious
     - The commit sweep clears the volume's bank entries before the write.
     - ``slice:control``, ``top:control``
   * - DD-1
     - The tracker sent the lowest pending entry while a credit was held, so a
       footprint re-injected into a high entry was requested after later
       footprints that took lower entries.
     - serious
     - Requests leave in the order in which their entries were granted.
     - ``slice:request_order``
   * - DD-2
     - ``axil_bvalid`` and ``axil_rvalid`` stayed high for up to four
       ``ctl_clk`` edges after ``axil_aresetn`` fell, because the port's reset
       came only through its synchronizer.
     - serious
     - ``axil_aresetn`` gates every output of the control port low.
     - ``top:resets``, the control port checks of every unit run
   * - DD-3
     - ``test_mode`` and ``scan_en`` were decoded from both bits of the test
       control register, so a change between 00 and 11 with ``clk`` running
       could pulse them into every clock gate and scan flop.
     - serious
     - Both have flops of their own, loaded at Update-DR from the shifted
       value.
     - ``make sim-tap``, with the register's two bits settling 1.4 ns apart
   * - DD-4
     - A core reset cleared done and the fail flags on one edge while the
       TAP's synchronized done lagged by two ``tck`` edges, so BIST_STATUS
       could read done with no fail flag for a failing unit.
     - serious
     - The fail flags are kept until the next BIST start, and a core reset
       clears done alone.
     - ``top:bist_fault``
   * - DD-5
     - The top places ``scan_in`` and ``scan_out`` (128 of its 136 scan pins)
       on the west edge at each slice's height, against test pins on the
       south edge.
     - minor
     - Open. The top's floorplan check holds scan pins to the south edge and
       fails on this layout (a row in ``signoff/pending``).
     - ``make check-floorplan-top``
   * - DD-6
     - The arbiter loaded a new request whenever an output slot was free, and
       the bus sends a control header only in a cycle without an L2 response.
       With every slice missing at full rate and L2 answering every cycle, an
       INVALIDATE or COMMIT was never answered while the traffic went on.
     - serious
     - The arbiter loads no new request while the sequencer's header waits
       for the bus.
     - ``top:control_under_load``
