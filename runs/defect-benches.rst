Bench runs of the defects found after layout (defect-benches)
=============================================================

Four defects in the RTL were found after the layouts of slice-route-8 and top-route-8 to -15
(DD-1 to DD-4 in the design review table). Each got a test first, which was run on the RTL before
the mend and on the RTL after it. The benches before the mend were built from the current bench
files with the previous RTL files (``git show 3a820dd:...``) in place of the mended ones; the
unit bench before the mend was built with the whole previous top RTL (``bharal_tlb``,
``control_port``, ``jtag_tap``, ``bist_control``).

.. list-table::
   :header-rows: 1

   * - Defect
     - Test
     - Before the mend
     - After the mend
   * - DD-1, request order (4c0c2d3)
     - ``slice:request_order``
     - FAIL: ``first request on the returned credits, edge 953: line 03000009e on entry 0,
       expected X's line 0300023e6 on entry 3``
     - pass, X's line on entry 3 on edge 953, Y's on entry 0 on edge 963
   * - DD-2, control port reset (1f1e0b9)
     - ``top:resets`` (first phase)
     - FAIL: ``control port ready or valid at edge 1 of its reset`` and at edges 2, 3, 4
     - pass
   * - DD-3, test controls (1f1e0b9)
     - ``make sim-tap``
     - FAIL, 9 errors: ``test_mode 1 scan_en 1 with the register at 01`` at the first change
     - pass, 9 skewed changes, 6,869 ``clk`` edges checked
   * - DD-4, BIST status across a core reset (1f1e0b9)
     - ``top:bist_fault`` (core reset phase)
     - FAIL: ``BIST status 0000000000000000001 captured as a core reset took effect has fail
       flag 34 at 0``
     - pass

The slice test uses eight footprints where the defect's description had ten: at
``REPLAY_DEPTH`` 8 the slice stops input after eight footprints while none has completed, so
six footprints take the eight tracker entries (two of them across two slabs) and X and Y are the
seventh and eighth. It was run at depth 8 and seed 1 only.

The unit bench first held the skew model and a check of ``test_mode`` and ``scan_en`` at every
``clk`` edge, and three runs of its own. Sign-off's design check refused it (14 runs against at
most 12, and references inside the design), so the skew test moved to a bench of the TAP alone
(``tb/jtag_tap_tb.sv``) and the other two became phases of existing runs (5251fdd). Zero-delay
simulation of the whole unit cannot show the pulse, because both bits of the register change in
one assignment; the TAP bench forces the value between them for 1.4 ns.

On the mended RTL the 11 unit runs pass in sign-off's bench check and coverage check (CI on
d18eeba), the 8 slice runs pass (``make sim-slice``), ``make xcheck`` passes, and sign-off's
mutant check on the slice passes.
