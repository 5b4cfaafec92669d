Replay queue depth
==================

``REPLAY_DEPTH`` sets the slice's size more than anything else, and it is
chosen to bring the slice nearest its planned 24,000 cells. The same RTL
(commit 9090925) was synthesized and placed at three depths on the same
floorplan (``make place-slice REPLAY_DEPTH=N``, 3 threads each).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells after synthesis
     - Flops
     - Cell area (um2)
     - Utilization after placement
     - WNS (ps)
   * - 8
     - 26,602
     - 5,201
     - 4,103
     - 53.1%
     - -364.7
   * - 12
     - 29,139
     - 6,358
     - 4,710
     - 55.9%
     - -339.0
   * - 16
     - 32,852
     - 7,508
     - 5,322
     - 58.8%
     - -348.7

Each queue entry costs about 640 cells. Depth 8 is nearest the plan and the
only depth that meets 54% utilization on the planned outline, so
``REPLAY_DEPTH`` is set to 8. Throughput does not depend on the depth. Miss
tolerance falls: eight footprints can wait behind a miss, against sixteen
planned, and the slice bench's full-queue case at depths 8 and 24
(``make sim-depths``) passes. Timing does not follow the depth, because the
worst paths lie in the ``hit`` stage.
