Slice timing after placement
============================

The first placement of the slice (see the first placement record) missed by
349 ps, every failing path ending in the ``hit`` stage behind the tracker
allocation. Each row below is a placement of the changed RTL (``REPLAY_DEPTH``
16, the planned floorplan, 6 threads) with the endpoint summary read after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
   * - 0
     - first RTL
     - -348.7
     - -82.28
     - 289
     - 32,852
   * - 1
     - allocation moved from ``hit`` to ``order``, tracker compare in ``hit``
     - -96.4
     - -22.4
     - 703
     - 33,009
   * - 2
     - merge with the footprint ahead moved into ``hit``
     - -115.8
     - -21.0
     - 606
     - 33,454
   * - 3
     - tracker compare back in ``bank``, plus the slabs granted two ahead
     - -59.5
     - -0.72
     - 86
     - 34,229
   * - 4
     - per-bank grant, header capture in ``slice_control`` without decode
     - +2.4
     - 0
     - 0
     - 33,927
   * - 5
     - free-entry register, count compare for re-injection
     - +2.5
     - 0
     - 0
     - 33,666
   * - 6
     - slab-pair compare reusing low against low for high against high
     - -6.4
     - -0.13
     - 32
     - 33,321
   * - 7
     - tracker entry written in the queue column, even-tile register
     - +11.5
     - 0
     - 0
     - 33,326
   * - 12
     - queue column write as one AND-OR (commit 5c40183)
     - +28.9
     - 0
     - 0
     - 33,106

Runs 4 to 8 moved by about 10 ps between nearly equal netlists, which is the
placement noise at this size. The two moves that mattered were taking the
grant and the tracker write out of ``hit``, and giving the ``bank`` compare
the slabs that the footprint two ahead is being granted, so that a slab is
still never requested twice. An entry freed by a fill is not granted in the
next cycle, because the line reaches the replay queue two cycles after the
bank write. Without that hold-back six of the seven slice bench runs fail.

After ``REPLAY_DEPTH`` was set to 8 (commit 6ed95db), the same RTL placed at +11.0 ps WNS, TNS 0, hold +9.8 ps,
27,163 cells and 53.1% utilization, with no global-route overflow. The worst
remaining paths run from the tracker's free register into the queue slots and
from the queue head to ``res_data``.

The slice bench passes every run on the final RTL, at depths 8, 16 and 24, and
the RTL's two assertions held in a Verilator build with ``--assert``. Not run:
clock tree, routing, the fast corner.
