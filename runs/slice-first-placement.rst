First placement of the slice
============================

The slice RTL of commit 9090925 was synthesized by ORFS (``make synth-slice``)
and placed on the planned floorplan of 256 x 85 um (``make place-slice``,
6 threads, about 4 minutes). It is the first run of the real RTL. Cells came
to 32,852 against the planned 24,000, with 7,508 flops, 4,611 of them in the
replay queue at ``REPLAY_DEPTH`` 16.

The report stage gave::

    flow: setup wns -348.7 ps, tns -82283.7 ps, hold wns 11.5 ps
    flow: utilization 58.8% (cells 5322.1 um2, macros 7174.0 um2, core 21252.1 um2)
    Total          2822894        533262           18.89%             0 /  0 /  0

All 289 failing endpoints lie in the ``hit`` stage. Grouped by start and end:

.. list-table::
   :header-rows: 1

   * - Worst (ps)
     - Endpoints
     - From
     - To
   * - -348.7
     - 240
     - ``u_lookup/bank_footprint``
     - tracker entry keys, valid, sent and entry clock-gate enables
   * - -200.8
     - 26
     - ``u_lookup/bank_footprint``
     - ``u_lookup/hit_state``
   * - -173.4
     - 2
     - bank macros
     - ``u_lookup/hit_state``
   * - -109.6
     - 19
     - ``u_lookup/bank_footprint``
     - ``u_lookup/hit_new_id``, ``hit_new``

The worst path runs through the merge with the footprint ahead (about 25
gates), then the prefix count and grant of the allocation, then the write
enable of a tracker entry's key, 1,233 ps against 884 ps required. The
allocation and the tracker write do not fit in ``hit`` behind the merge. The
fix is in the RTL: the grant is registered in ``hit`` and the tracker written a
cycle later, with the merge compare extended to the entries being written, so
the hit path keeps its seven stages. Global routing of the placed design found
no overflow at 18.9% usage, so the placement is not the limit.

Not run: clock tree, routing, hold repair, any other corner.
