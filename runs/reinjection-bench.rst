Bench runs of a re-injection fault (reinjection-bench)
======================================================

A one-line fault in the slice's replay queue passed every CI test on fdd68ab: the register that
marks a re-injected copy in flight (``copy_busy`` in ``rtl/slice/slice_replay.sv``) is never
set, because its assignment is replaced by an empty statement. The queue then re-injects the
oldest waiting footprint on every edge until the first copy takes a tracker entry. Results,
their order and the L2 requests stay right; only ``fp_ready`` falls in the extra cycles. The
interface specification (Footprint link; Misses and order) allows one low cycle for each
re-injection and re-injects waiting footprints one at a time.

Both benches' ``misses`` runs gained a phase for it in 812270c (the unit bench's
``reinjection_cycles`` in every slice, the slice bench's ``replay_one_cycle_each``): a corner
footprint takes the eight tracker entries, two footprints on fresh slabs wait, and the fill of
one entry, or of two entries two edges apart, frees one or two entries, with L2 holding the
rest back. Over 48 edges from the first fill header's edge, ``fp_ready`` must be low after each
header and in one other cycle for each freed entry, and two such cycles must lie at least
8 edges apart.

The benches of 812270c were built twice with Verilator, once from the committed RTL and once
with that one line of ``slice_replay.sv`` replaced by ``;``. Patterns read ``fp_ready`` from
the first fill header's edge, one character an edge, 1 for high.

.. list-table::
   :header-rows: 1

   * - Bench run
     - With the fault
     - Committed RTL
   * - ``top:misses``
     - FAIL, 16 mismatches (both cases in all 8 slices). One fill:
       ``1011111000000011...``, low at edges 7 to 13 besides the header; two fills:
       ``1010111000000000000000111...``, low at edges 7 to 21
     - pass, 6.7 s. One fill: ``1011111011...``; two fills: ``101011101111111011...``
       (re-injections at edges 7 and 15), in every slice
   * - ``slice:misses``
     - FAIL: ``fp_ready 1011111000000011...`` with one fill, low at edges 7 to 13
     - pass, the same two patterns as the unit bench; also at ``REPLAY_DEPTH`` 8 and 24
       (``make sim-depths``)

On 812270c ``make sim`` passes all 12 unit runs (34.7 s of simulation), ``make sim-slice``
passes all 8 slice runs, and ``make sim-depths`` passes at depths 8 and 24. CI on a clean clone
of 812270c with an empty HOME (ci-run10) passed 9 of 9 steps in 36 minutes; in it sign-off's
slice mutant check caught 27 of 30 and 20 of 20 in control (bars 85% and 70%), and the unit's
mutant check outside CI (``make mutants-top``, 1,284 s) caught 28 of 30 and 19 of 20 in control.
Both draw their own faults, not this one, and their survivors are other faults.
