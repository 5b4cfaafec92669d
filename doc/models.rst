Protocol models
===============

The ordering and replay rules of Bharal-TLB are checked in two Murphi models
before the slice's miss tracker and replay queue are written. The message model
follows misses, fills and control operations between two slices, the miss
arbiter, L2, the operation sequencer and the control port. The pipeline model
follows one slice edge by edge from ``in`` to ``out``, with its tracker, replay
queue and banks. Both models are checked with rumur.

Running the models
------------------

Run ``make model`` from the top of the repository. For each model the target
generates a verifier with two threads, compiles it with ``cc -O2 -mcx16`` and
runs it for at most 300 s. The log goes to ``build/model/messages.log`` and
``build/model/pipeline.log``. If ``rumur`` is missing, the target installs the
Debian package first. The target fails when a model finds an error, violates a
property or runs past 300 s. It is not part of CI.

.. list-table:: Last run of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 1,926,304
     - 14,150,216
     - 131 s
     - no error
   * - ``pipeline.m``
     - 1,928,090
     - 4,616,886
     - 133 s
     - no error, DR-1 state reached 2,884 times

The times include rumur's liveness pass, which takes longer than the search
itself.

A liveness property in rumur requires that from every reachable state some
path reaches a state in which the property holds. That rules out a state from
which the unit can never drain, but not a cycle that a hostile schedule of
fills could repeat for ever. The pipeline model therefore also counts the
cycles in which footprints are in flight, no result leaves and no tracker entry
is still waiting for its fill header. The count holds while L2 owes a fill and
clears when a result leaves. It reaches at most 12 cycles at the model's
sizes, and the model fails if it would pass 12.

Message model
-------------

The model holds two slices, each with two tracker entries and one miss credit,
so a slice can hold an allocated entry that waits for its credit while another
is at L2. The arbiter keeps a one-entry request buffer for each slice, grants
the two slices in turn, passes a request to L2 and returns the credit on
``mreq_credit``. L2 answers any outstanding ID at any time, and the arbiter
turns the answer into a fill header. The slice takes the fill header and then
its data as two messages, in that order and with any delay between them, which
covers the fixed four cycles of the bus. Control headers and the descriptor
data of a commit write travel the same way. The sequencer, the control port with
its staging register, ``rst_n`` and ``axil_aresetn`` are modelled. Every rule is
one event, and events interleave in any order.

A slice that takes an invalidate or commit sweep may still have footprints in
its pipeline. Until the model decides that they are gone, they can allocate
tracker entries and send misses, and those lines count as old. An operation is
accepted by the port and taken by the sequencer in one step, because the port is
ready only while the sequencer is idle and the core is ready.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Check
     - Result
   * - Each L2 ID is outstanding at most once
     - Assertion when the arbiter passes a request, invariants that a sent entry
       is in exactly one of the arbiter buffer, L2 and the bus, and that a
       request exists only for its own sent entry
     - held
   * - Each credit is accounted for
     - Invariant that the slice's credits, its buffer entries and the credits on
       their way back add up to one
     - held
   * - A fill answers the request that its ID names
     - A fill header must find its entry sent and fill data must find it
       filling. The entry stays allocated until the data, so the line that
       reaches an entry is the answer to its own request.
     - held
   * - No unexpected message
     - Assertions on every header, data word and credit that a slice takes
     - held
   * - Control operations keep their order
     - A slice never takes an operation while its last one is in progress, a
       commit write comes only after a commit sweep, and the sequencer sees all
       ``bc_done`` equal to ``bc_seq`` only after every slice completed the step
     - held
   * - Control operations take effect before OKAY
     - At OKAY the operation has ended, no slice holds an old line, and a
       COMMIT has written the word that was staged when it was accepted. After
       SLVERR the slices are in their reset state.
     - held
   * - No deadlock
     - Liveness "operations end and misses are answered", with resets stopped
       for good on some path, and rumur's deadlock check
     - held

Pipeline model
--------------

The model holds one slice and one volume. Its pipeline has the stages ``in``,
``desc``, ``dreg``, ``tile``, ``bank``, ``hit``, ``order`` and ``out``, a tracker
of two entries and a replay queue of three. A footprint has two slots. There
are three slabs, and slabs 0 and 2 share a bank set, so a fill can evict
another slab. The input offers no footprint or one whose slots use slabs
(0, 0), (0, 1), (1, 2) or (2, 2), which is enough to show merging, partial
allocation, eviction and the design review case DR-1.

On each edge the model samples ``fp_valid`` against the registered
``fp_ready`` and at most one broadcast header. A fill header may arrive for any
entry whose request is out, one edge after the allocation at the earliest. The
model carries out the stalls and bypasses below, in this order within an edge:
fill write and forwarding, the ``hit`` stage with allocation, the ``bank`` stage
with its bank read and merge compare, the ``order`` decision, the result, the
front stages and the new input. Invalidate and commit sweep drain the slice and
clear the banks in two cycles. The commit write writes the descriptor macro
with its data. Descriptor state is abstract: every line, bank entry and
footprint that was read before an operation ended is marked stale.

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - Property
     - Check
     - Result
   * - Results leave in order, once each
     - Each footprint carries its rank among those not yet out, and the result
       must have rank 0
     - held
   * - The replay queue never exceeds its depth
     - Assertion on every append, invariant that credits, queue entries and
       footprints between ``in`` and ``hit`` add up to the depth
     - held
   * - No macro sees a read and a write on one edge
     - Assertions on the bank read against a fill write or the clear, and on
       the descriptor read against a commit write
     - held
   * - Every slot takes its page from its own slab
     - A bank hit and a forwarded fill must both hold the slot's slab, read
       under the footprint's own descriptor state
     - held
   * - No tracker entry is reallocated while a footprint refers to it
     - Assertion on every allocation against the queue and the ``bank`` and
       ``hit`` stages, invariants of one entry for each outstanding slab and
       one re-injected copy at a time
     - held
   * - No deadlock
     - Liveness "every accepted footprint leaves", and the wait count above
     - held
   * - DR-1 is reached
     - Cover: tracker full and two queued footprints waiting for a third slab
     - reached 2,884 times

What the models leave out
-------------------------

The message model has no addresses or line contents, so the data of a fill is
checked through its ID alone. It has two slices, two tracker entries and one
credit for each, and no footprints beyond the pipeline left over at a control
header. It has no timing, so the four-cycle bus, L2 latency and reset lengths
are replaced by any delay. The port samples the core's reset in the same step
as the reset itself, which stands for the 300 or more cycles of not-ready that
follow ``rst_n``. BIST, the TAP and reads of the control port are not modelled.

The pipeline model has no miss port, credits to the arbiter or L2, so a request
counts as sent when its entry is allocated. It has no reset or BIST, one volume,
two slots instead of eight, no footprint with an invalid descriptor or a packed
mip (these pass like hits), a two-cycle clear instead of 256 sets, and
allocation of the lowest free entry first.

The DR-1 deadlock of an event-triggered re-injection does not occur with a queue
of three at these sizes, because the queue cannot hold enough waiting
footprints. With a queue of four it does (case 8 below). A queue of four with
the standing condition passed the invariants and the wait count when run by
hand (22,318,477 states in 391 s, liveness not checked). That is over the
five-minute budget, so ``make model`` keeps a queue of three.

Rules that the models forced
----------------------------

The models needed the following rules, which the interface specification must
state.

Slice pipeline:

1. A fill header sampled on edge H holds ``fp_ready`` low for the cycle after H
   and keeps a re-injection out of the ``in`` slot of edge H+1. The line is
   written into the banks on edge H+5. On that edge the tracker entry is freed,
   and the line is forwarded into the footprint entering ``hit``, the footprint
   leaving ``hit`` and every queue entry. The freed entry may be allocated again
   on that same edge.
2. The footprint entering ``bank`` on edge t compares its slabs with the
   entries that are valid after edge t, which include those allocated on edge t
   by the footprint entering ``hit``.
3. Re-injection is decided on edge t for the ``in`` slot of edge t+1, and
   ``fp_ready`` is low in that cycle. It needs a queue entry with an
   unallocated slot (the oldest such entry is taken), a free tracker entry after
   edge t, no copy between ``in`` and ``hit``, and no fill header on edge t. It
   goes on while a control operation holds input stopped, because the drain
   needs the queue to empty.
4. A re-injected copy looks up only the slots that were unallocated when it
   was injected and writes its result into its own queue entry on the edge on
   which it leaves ``hit``. It takes no credit and produces no result.
5. A footprint leaving ``hit`` goes straight to ``order`` only when the queue
   was empty before that edge and all its slots are known. Otherwise it joins
   the queue. The queue head leaves on an edge only if all its slots were
   known before that edge, so the two never compete for ``out`` and the hit
   latency stays 7.
6. A footprint takes a queue credit when it is accepted and returns it when it
   goes straight to ``order`` or leaves the queue. ``fp_ready`` for the next
   cycle needs one credit left after the acceptance and returns of the current
   edge.
7. An entry "waits" in the ``fp_ready`` rule when it has a slot that waits for
   a fill or has no tracker entry yet.
8. A control operation starts its clear only on an edge at which stages ``in``
   to ``order``, the replay queue and the tracker are empty, every credit is
   back and no re-injection is pending. A footprint accepted on the edge of the
   operation's header belongs to the drain.
9. A commit write sampled on edge H writes the descriptor macro on edge H+5,
   sets ``bc_done`` and restarts input on that edge, so the first new
   footprint is accepted on edge H+6 or later.

Messages and control:

10. The sequencer changes ``bc_seq`` before every broadcast, including the
    commit write after its sweep. ``bc_seq`` and every ``bc_done`` are 0 after
    ``rst_n``, so the first operation after a reset uses 1.
11. The control port accepts COMMIT or INVALIDATE only while the core is ready
    and the sequencer is idle, and the sequencer takes the operation in the
    same ``ctl_clk`` cycle.
12. A write response is OKAY only if the core stayed ready from acceptance to
    the end of the operation. The core-ready flag must fall no later than the
    sequencer's busy flag is cleared by ``rst_n``, so the port never takes the
    cleared flag for a completed operation.
13. After ``axil_aresetn`` alone the sequencer finishes the operation and its
    response is dropped. The operation writes the descriptor word that was
    staged when it was accepted, even though the reset clears the staging
    register.
14. While a control header waits for the bus, the arbiter passes no new request
    to L2, so the fills end and the header gets its cycle. The arbiter must not
    hold requests for the rest of the operation, because the drain waits for
    every miss that is already in the slice.
15. A tracker entry stays allocated from its request until its fill data, not
    its header, and the arbiter returns the credit when the request leaves its
    buffer for L2.
16. The drain of a slice includes the misses that footprints already in its
    pipeline send after the header, and the clear comes only after their fills.

Checks of the checks
--------------------

Each property was shown to fail on a copy of a model with one rule broken.
These copies were run by hand and are not part of ``make model``. The failing
sequences are bench cases for the RTL. Edges count from the first edge of the
sequence, and footprints are given by the slabs of their two slots.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken rule
     - Failing sequence
     - Property that failed
   * - 1
     - Drain waits for the queue and tracker only
     - Footprint (0, 1) on edge 1, footprint (0, 1) and an invalidate header on
       edge 2. The clear starts on edge 3 while both footprints are on their
       way to ``bank``.
     - Bank read and write on one edge
   * - 2
     - Re-injection may use a slot that a fill header reserves
     - Footprint (1, 2) on edge 1, footprint (0, 0) and a commit sweep on
       edge 2, fill headers for entry 0 on edge 7 and entry 1 on edge 12. The
       copy of the second footprint enters on edge 13 and reads the banks on
       edge 17 as the line of entry 1 is written.
     - Bank read and write on one edge
   * - 3
     - ``fp_ready`` counts free queue entries only
     - Footprints (0, 1), (0, 0), (0, 0), (0, 0) on edges 1 to 4 with no fill.
       All four wait on the queue of three.
     - Replay queue overflow
   * - 4
     - Merge compare ignores the footprint ahead in ``hit``
     - Footprint (0, 0) on edges 1 and 2, both missing. Slab 0 is requested
       twice.
     - One tracker entry for each outstanding slab
   * - 5
     - No forwarding into the footprint entering ``hit``
     - Footprint (1, 2) on edge 1, (0, 1) on edge 2, a fill header for entry 0
       (slab 1) and footprint (0, 1) on edge 7. The last footprint merges with
       entry 0, misses the fill on edge 12 and takes entry 0 again for slab 0.
     - Tracker entry reallocated while a footprint waits for it
   * - 6
     - A fill header does not lower ``fp_ready``
     - Footprint (0, 1) on edge 1, (1, 2) on edge 2, a fill header for entry 0
       on edge 7 and footprint (0, 0) on edge 8, which reads the banks on edge
       12 as the line is written.
     - Bank read and write on one edge
   * - 7
     - Commit write restarts input on its header
     - Commit sweep on edge 1, commit write on edge 5, footprint on edge 9,
       which reads the descriptor on edge 10 as it is written.
     - Descriptor read and write on one edge
   * - 8
     - Re-injection only on an edge that frees an entry (queue of four)
     - Footprint (1, 2) on edge 1, (0, 1) on edge 2, (0, 0) on edge 6, (0, 0)
       and a fill header for entry 0 on edge 7, a fill header for entry 1 on
       edge 8 and for entry 0 on edge 14, then no input. Entry 0 frees on
       edge 19 while the copy of the second footprint is still in flight, and
       the third footprint is never injected again (DR-1).
     - Wait count, no deadlock
   * - 9
     - The sequencer is reset with the control port
     - INVALIDATE accepted and broadcast, ``axil_aresetn``, a second
       INVALIDATE accepted and broadcast before the slices have taken the
       first.
     - Only the sequencer's operation is in the slices
   * - 10
     - ``bc_seq`` changes after the step
     - First INVALIDATE after reset. All ``bc_done`` already equal 0, so the
       sequencer ends it before any slice has drained.
     - Done seen before every slice completed the step
   * - 11
     - Commit sweep and write share one ``bc_seq``
     - COMMIT. The done flags of the sweep end the write step at once.
     - Done seen before every slice completed the step
   * - 12
     - Entry freed at the fill header
     - A miss during a commit sweep drain, fill header taken. The fill data is
       still on the bus for a free entry.
     - Fill data only for a filling entry
   * - 13
     - Clear without waiting for the tracker
     - A miss allocated in each slice when COMMIT is accepted. Slice 1 clears
       before it has sent its miss.
     - No old line once the slice completed the operation
   * - 14
     - Clear without waiting for the pipeline
     - INVALIDATE with footprints still in the pipeline. The slice clears, and
       a footprint from before the header then sends a miss.
     - No old line once the slice completed the operation
   * - 15
     - Credit returned when the request enters the buffer
     - One miss sent.
     - Credit accounting
   * - 16
     - Commit write takes the staging register when it is sent
     - Staging word 1, COMMIT, sweep done in both slices, ``axil_aresetn``,
       commit write sent. The slices write the reset value 0.
     - Commit writes the word staged at acceptance
   * - 17
     - Arbiter holds requests for the whole operation
     - COMMIT, and a miss sent by slice 0 just before it takes the sweep
       header. Slice 0 can never drain.
     - Deadlock
