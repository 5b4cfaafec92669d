First placements of the top
===========================

The top was synthesized with the eight slices as black boxes from the slice
abstract (placed slice of commit 9090925, ``REPLAY_DEPTH`` 16) and placed on
the 265 x 775 um floorplan with the slices in one column. Each row below is a
placement of the same floorplan after one change. Slack is at SS with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - top-place-1
     - first RTL
     - -328.8
     - -51.6
     - ``l2_rsp_valid`` to the bus data muxes, ``l2_req_ready`` to the arbiter
   * - top-place-2
     - L2 response registered at the pins, skid register on the request port
     - -178.9
     - -12.6
     - 84, all from ``l2_req_ready``
   * - top-place-3
     - two output slots, ``l2_req_ready`` reaching only their valid bits
     - -240.1
     - -10.1
     - 42, from the slot pointer through the output multiplexer to the pins
   * - top-place-4
     - ``repair_timing`` after global placement
     - -73.9
     - -2.4
     - 42, the same
   * - top-place-5
     - one-hot head flags, so each output is one AND-OR behind registers
     - -337.7
     - -1.2
     - 5, ``l2_req_ready`` to the head flags through long wires
   * - top-place-5 repaired
     - ``repair_timing`` again after detailed placement
     - -32.4
     - -0.08
     - ``l2_req_ready`` to the head flags

The L2 port has 510 ps of outside delay each way in a 943 ps cycle, so about
370 ps remain inside for either direction. The response side now meets it by
registering every input bit at the pins before the bus logic uses it. The
request side cannot register ``l2_req_ready``, because the handshake must act
on it in the same cycle. The last RTL change limits its load to four flops,
and the outputs to one gate behind their registers. What remained in
top-place-5 was weak drivers on long wires between the pin and those flops,
which one more pass of ``repair_timing`` after legalization removed. That pass
is now part of the detailed placement stage.

With the slice abstract at ``REPLAY_DEPTH`` 8 (commit 6ed95db) the top placed
at +6.9 ps WNS, TNS 0, hold +11.7 ps, 13,943 cells of its own.

In every run the global router estimate reported overflow (about 450,000)
because the slice abstract obstructs M6 over the whole slice and the router
then takes M7 above it as blocked too. The bus is planned on M7 over the
column, so this must be settled before the top is routed. Not run: clock
tree, routing.
