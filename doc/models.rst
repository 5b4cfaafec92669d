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
     - 125 s
     - no error
   * - ``pipeline.m``
     - 3,106,971
     - 6,976,578
     - 252 s
     - no error, DR-1 state reached 2,070 times

The times include rumur's liveness pass, which takes longer than the search
itself. The pipeline model's search takes about 55 s of its time, and three
runs took 243 to 252 s in all.

A liveness property in rumur requires that from every reachable state some
path reaches a state in which the property holds. That rules out a state from
which the unit can never drain, but not a cycle that a hostile schedule of
fills could repeat for ever. The pipeline model therefore also counts the
cycles in which footprints are in flight, no result leaves and no tracker entry
is still waiting for its fill header. The count holds while L2 owes a fill and
clears when a result leaves. It reaches at most 14 cycles at the model's
sizes, and the model fails if it would pass 14. The bound was 12 while
entries were allocated in ``hit`` and fills reached the replay queue on the
bank write.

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
the fill line that reaches the replay queue, the fill write with its
forwarding into ``hit`` and ``order``, the grants of ``order``, the ``hit``
stage with its merge, the ``bank`` stage with its bank read and merge compare,
the ``order`` decision, the result, the front stages and the new input. The
compares and grants see the tracker as it was before the edge, as the RTL's
registers do. Invalidate and commit sweep drain the slice and clear the banks
in two cycles. The commit write writes the descriptor macro with its data.
Descriptor state is abstract: every line, bank entry and footprint that was
read before an operation ended is marked stale.

.. list-table:: Work on the edge on which a footprint enters a stage
   :header-rows: 1

   * - Stage
     - RTL registers loaded
     - Work
   * - ``bank``
     - ``bank_*``
     - bank read and tag compare, merge compare with the tracker and with the
       slabs granted on the same edge to the footprint two ahead
   * - ``hit``
     - ``hit_*``
     - fill forwarding, merge of a slab that matched nothing with the slabs
       granted on the same edge to the footprint one ahead; a slab that still
       matches nothing stays missing
   * - ``order``
     - replay queue, tracker
     - fill forwarding, grants and tracker write, queue write or direct result
   * - ``out``
     - ``res_*``
     - result of the queue head

A fill line reaches the replay queue two edges after its bank write. A tracker
entry is free, held back, requested or waiting for its data after the header.
A fill frees its entry into held back, and the entry is offered to ``order``
again one edge later.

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
     - A bank hit and a forwarded fill, in ``hit``, in ``order`` or in the
       replay queue two edges after the bank write, must hold the slot's slab,
       read under the footprint's own descriptor state
     - held
   * - The replay queue takes one write an edge
     - Assertion that no footprint leaves ``order`` on the edge on which a fill
       line reaches the queue, since that line drives every slot column
     - held
   * - No tracker entry is reallocated while a footprint refers to it
     - Assertion on every grant against the queue, the footprints in ``hit``
       and ``order`` and the fill lines still on their way to the queue,
       invariants of one entry for each outstanding slab and one re-injected
       copy at a time
     - held
   * - No deadlock
     - Liveness "every accepted footprint leaves", and the wait count above
     - held
   * - DR-1 is reached
     - Cover: tracker full and two queued footprints waiting for a third slab
     - reached 2,070 times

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
allocation of the lowest free entry first. It decides a re-injection from the
replay queue and the copies after the edge, where the RTL reads its registers
before it, so a footprint that joins the queue, or a copy that writes back, may
be re-injected one edge earlier than in the RTL. The tracker part of the
condition is exact. A copy of the model with the RTL's timing also holds every
property (3,286,151 states), but takes 260 to 286 s, too close to the budget.

The DR-1 deadlock of an event-triggered re-injection does not occur with a queue
of three at these sizes, because the queue cannot hold enough waiting
footprints. With a queue of four it does (case 8 below). A queue of four with
the standing condition passed the invariants and the wait count when run by
hand (33,651,984 states in 667 s, liveness not checked). That is over the
five-minute budget, so ``make model`` keeps a queue of three.

Rules that the models forced
----------------------------

The models needed the following rules, which the interface specification must
state.

Slice pipeline:

1. A fill header sampled on edge H holds ``fp_ready`` low for the cycle after H
   and keeps a re-injection out of the ``in`` slot of edge H+1. The line is
   written into the banks on edge H+5. On that edge the tracker entry is freed,
   and the line is forwarded into the footprints entering ``hit`` and
   ``order``. The line reaches the replay queue on edge H+7, when the empty
   slot of edge H+1 enters ``order``, so no footprint is written into the
   queue on that edge. The freed entry is held back on edge H+6 and may be
   granted again from edge H+7 on.
2. Entries are granted in ``order``. On edge t the footprint entering ``order``
   gives each slab that still needs an entry the lowest entry free before edge
   t, and the tracker is written on edge t. A slab left without one is marked
   unallocated in the queue entry. The footprint entering ``bank`` on edge t
   compares its slabs with the entries valid before edge t and with the slabs
   granted on edge t to the footprint two ahead. The footprint entering
   ``hit`` on edge t takes, for a slab that missed and matched neither, the
   entry granted on edge t to the footprint one ahead for that slab.
3. Re-injection is decided on edge t for the ``in`` slot of edge t+1, and
   ``fp_ready`` is low in that cycle. It needs a queue entry with an
   unallocated slot (the oldest such entry is taken), a tracker entry that is
   free after the grants of edge t (an entry freed on edge t-1 counts, one
   freed on edge t does not), no copy between ``in`` and ``hit`` before edge
   t, so copies enter ``in`` at least 8 edges apart, and no fill
   header on edge t. It goes on while a control operation holds input stopped,
   because the drain needs the queue to empty.
4. A re-injected copy looks up only the slots that were unallocated when it
   was injected. On the edge on which it enters ``order`` it is granted entries
   like any footprint and writes its result into its own queue entry. It takes
   no credit and produces no result.
5. A footprint leaving ``hit`` goes straight to ``order`` only when the queue
   was empty before that edge and all its slots are known. Otherwise it joins
   the queue. A footprint with all slots known that enters the queue on the
   edge on which the last older entry leaves passes straight through, as into
   an empty queue. The queue head leaves on an edge only if all its slots were
   known before that edge, so the two never compete for ``out`` and the hit
   latency stays 7.
6. A footprint takes a queue credit when it is accepted and returns it when it
   goes straight to ``order`` or leaves the queue. ``fp_ready`` for the next
   cycle needs one credit left after the acceptance and returns of the current
   edge.
7. An entry "waits" in the ``fp_ready`` rule when it has a slot that waits for
   a fill or has no tracker entry yet.
8. A control operation starts its clear only on an edge at which stages ``in``
   to ``order``, the replay queue and the tracker are empty (an entry held
   back counts as empty), every credit is back and no re-injection is pending.
   A footprint accepted on the edge of the operation's header belongs to the
   drain.
9. A commit write sampled on edge H writes the descriptor macro on edge H+5,
   sets ``bc_done`` on that edge and restarts input on edge H+6, so the first
   new footprint is accepted on edge H+7 or later.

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

Each property was shown to fail on a copy of a model with one rule broken,
except case 5, which the later timing of the replay queue made harmless.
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
       edge 2, fill headers for entry 0 on edge 8 and entry 1 on edge 14. The
       copy of the second footprint enters on edge 15 and reads the banks on
       edge 19 as the line of entry 1 is written.
     - Bank read and write on one edge
   * - 3
     - ``fp_ready`` counts free queue entries only
     - Footprints (0, 1), (0, 0), (0, 0), (0, 0) on edges 1 to 4 with no fill.
       All four wait on the queue of three.
     - Replay queue overflow
   * - 4
     - ``hit`` ignores the grants of the footprint one ahead in ``order``
     - Footprint (0, 0) on edges 1 and 2, both missing. Slab 0 is requested
       twice.
     - One tracker entry for each outstanding slab
   * - 5
     - No forwarding into the footprint entering ``hit``
     - None. The footprint joins the queue one edge after the bank write and
       takes the line there, two edges after the write. Without the forwarding
       into ``order`` too, every property still holds.
     - None (tracker entry reallocated while a footprint waits for it, while
       the queue took the line on the bank write)
   * - 6
     - A fill header does not lower ``fp_ready``
     - Footprint (0, 1) on edge 1, (1, 2) on edge 2, a fill header for entry 0
       on edge 8 and footprint (0, 0) on edge 9, which reads the banks on edge
       13 as the line is written.
     - Bank read and write on one edge
   * - 7
     - Commit write restarts input on its header
     - Commit sweep on edge 1, commit write on edge 5, footprint on edge 9,
       which reads the descriptor on edge 10 as it is written.
     - Descriptor read and write on one edge
   * - 8
     - Re-injection only on an edge that offers a freed entry again (queue of
       four)
     - Footprint (0, 0) on edge 1, (1, 2) on edge 7, (2, 2) and a fill header
       for entry 0 on edge 8, (2, 2) on edge 12, fill headers for entry 1 on
       edge 14 and for entry 0 on edge 19, then no input. Entry 1 is offered
       on edge 20 and the second footprint is re-injected. Entry 0 is offered
       on edge 25 while that copy is in flight, and the third footprint is
       never injected again (DR-1).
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
   * - 18
     - ``bank`` ignores the grants of the footprint two ahead in ``order``
     - Footprint (0, 0) on edges 1, 2 and 3, all missing. The third reads the
       banks on edge 7 as the first is granted entry 0, and is granted entry 1
       for slab 0 on edge 9.
     - One tracker entry for each outstanding slab
   * - 19
     - An entry freed by a fill may be granted on the next edge
     - Footprint (1, 2) on edge 1, footprint (0, 0) and a fill header for
       entry 0 (slab 1) on edge 8. Entry 0 is freed on edge 13 and granted for
       slab 0 on edge 14, while the first footprint's queue entry still waits
       for the line of slab 1, which reaches the queue on edge 15.
     - Tracker entry reallocated while a queue entry waits for it
   * - 20
     - The fill line reaches the replay queue one edge after the bank write
     - Footprint (0, 1) on edge 1, footprint (0, 0) and a fill header for
       entry 0 on edge 8. The line reaches the queue on edge 14 as the second
       footprint is written into it.
     - Replay queue write and fill line on one edge

Counterexamples as tests
------------------------

Every failing sequence is replayed on the RTL by a bench run, which must pass
on the correct design and fails if the RTL breaks the same rule. The replays of
cases 1 to 7 and 9 to 17 were written before allocation moved to ``order``.
Case 5 no longer fails in the model, and its replay is kept. Run
``make sim-slice`` for the slice bench and ``make sim`` for the unit bench.

The slice bench maps the pipeline model onto the wide volume, whose tiles are
16 texels a side. A corner footprint of eight fresh slabs fills the tracker in
place of the model's footprint (1, 2), two of its slabs stand for the model's
slabs 1 and 2, and a fresh slab beside them stands for slab 0. In case 8 a
footprint on the fresh slab takes the first entry, and the corner's last slab,
left without an entry, stands for slab 2. The fills that a sequence names are
sent on planned edges, and a run fails if a footprint of the sequence is not
accepted on its planned edge. Where the RTL's timing may differ from the model
by an edge or two, the run repeats the sequence over the nearby edges.

The unit bench replays the message model's sequences through the unit's ports,
holding back L2 where a sequence needs a miss to stay outstanding. It replays
cases 18 to 20 in each slice in turn, on fresh slabs of its wide volume, with
the same corner footprint where the model fills the tracker. L2 holds back
every fill but the one that a sequence names, and sends that one so that the
slice samples its header on the planned edge: two edges after the response in
slices 0 and 1, and one edge more for each channel stage on the way north. The
model may send a fill one edge after its request, while in the unit the request
first passes the arbiter and L2, so these sequences count their edges from the
fill header. A run fails if a footprint is not accepted on its planned edge or
if ``fp_ready`` does not show the header on its edge.

.. list-table:: Counterexamples and the bench runs that replay them
   :header-rows: 1

   * - Case
     - Counterexample
     - Bench run
   * - 1
     - Two footprints on slabs 0 and 1 are accepted on consecutive edges with an
       invalidate header on the second, and the clear must wait while both are
       on their way to ``bank``.
     - Slice ``control``, model case 1, header 0 to 3 edges after the second
       footprint and lines 700 cycles late
   * - 2
     - The first footprint fills the tracker, the second waits for an entry in a
       commit sweep's drain, and a fill header on the edge that frees an entry
       must keep the re-injection out of the slot it reserves.
     - Slice ``control``, model case 2, second fill header 3 to 7 edges after
       the first
   * - 3
     - Four footprints wait for a fill that does not come, and input must stop
       when the queue credits run out, counting footprints not yet in the queue.
     - Slice ``misses``, model case 3, and the credit check of every slice run
   * - 4
     - Two footprints on one missing slab on consecutive edges send one request.
     - Slice ``misses``, merging and shared-slab phases
   * - 5
     - A footprint that merged with an entry enters ``hit`` as that entry's line
       is written, and it must take the line before the entry is reused.
     - Slice ``misses``, model case 5, footprint 3 to 0 edges before the fill
       header
   * - 6
     - A footprint offered on the edge after a fill header must not be taken.
     - Every slice run checks ``fp_ready`` after each fill header; ``misses``
       offers footprints on those edges
   * - 7
     - A footprint offered after a commit write header must not be taken before
       the write.
     - Slice ``control``, commits in a flowing stream
   * - 8
     - With the tracker full, entries free while a re-injected copy is in
       flight, and every waiting footprint must still be re-injected (DR-1).
     - Slice ``misses``, model case 8, fills of the corner's slabs 1 and 2
       edges apart
   * - 9
     - An INVALIDATE is accepted and broadcast, the control port is reset, and
       a second INVALIDATE must wait until the first has ended in every slice.
     - Unit ``reset_ops``, INVALIDATE cut off while its drain waits for fills
   * - 10
     - The first INVALIDATE after ``rst_n`` must be answered only after the
       slices have done it.
     - Unit ``reset_ops``, the measured INVALIDATE, the first operation after
       a core reset, answered only after every slice has restarted input
   * - 11
     - A COMMIT must be answered only after every slice has done its write.
     - Unit ``reset_ops``, the measured COMMIT answered only after every slice
       has restarted input
   * - 12
     - A miss during a commit sweep's drain must take its fill into the right
       entry.
     - Unit ``control`` and slice ``control``, COMMIT while footprints wait for
       re-injection
   * - 13
     - A COMMIT is accepted while every slice has misses allocated, some not
       yet sent.
     - Unit ``control``, COMMIT while L2 takes no request
   * - 14
     - A footprint from before an INVALIDATE header sends its miss after the
       header, and the clear must wait for its fill.
     - Unit ``control``, INVALIDATE while L2 holds back every fill
   * - 15
     - Each slab is requested once and the credits stay right over many misses,
       also while L2 takes no request.
     - Unit ``misses``, eight slices miss in one cycle; unit ``control``,
       COMMIT while L2 takes no request
   * - 16
     - A COMMIT cut off by ``axil_aresetn`` during its sweep must write the word
       staged when it was accepted.
     - Unit ``reset_ops``, control port reset during a COMMIT
   * - 17
     - A miss sent by slice 0 just before it takes the sweep header must reach
       L2, so the COMMIT ends.
     - Unit ``control``, COMMIT while L2 takes no request; unit ``reset_ops``,
       slow misses ahead of each operation
   * - 18
     - Three footprints on the same missing slab on consecutive edges, the third
       comparing its slabs in ``bank`` as the first is granted its entry, send
       one request.
     - Unit ``model_cases`` (first part), on one slab and on two slabs side by side, in
       every slice
   * - 19
     - With the tracker full, a footprint on a ninth slab reaches ``order`` on
       the edge after the fill that frees entry 0, while the queue still waits
       for that entry's line, and must not be granted the entry.
     - Unit ``model_cases`` (second part), ninth slab 2 to 0 edges before the fill header and
       2 edges after it, in every slice
   * - 20
     - A footprint joins the queue on the edge before a fill line reaches the
       queue, and the line must not reach its other slots.
     - Unit ``model_cases`` (third part), second footprint on entry 0's slab or on both
       slabs, 2 to 0 edges before the fill header, in every slice

The slice bench also checks two rules that the interface specification states
under Misses and order. In ``misses``, the slabs of footprints that waited for a
tracker entry behind a full tracker must be requested in acceptance order. In
``latency_after_miss``, every missing footprint with no older footprint left
must load its result on the eighth edge after the fill header that ended its
wait.

Both benches check in ``misses`` that each re-injection takes one input cycle
and that waiting footprints are re-injected one at a time. A corner footprint
takes all eight tracker entries and two footprints on fresh slabs wait for an
entry, with L2 held back. The fill of one entry, or of two entries two edges
apart, frees one or two entries. From the first fill header's edge on,
``fp_ready`` must be low in the cycle after each header and in as many other
cycles as entries were freed, and two such cycles must lie at least 8 edges
apart (rule 3 of the slice pipeline above). The unit bench runs the case in
every slice through the unit's ports. A slice that re-injects the oldest
waiting footprint again while its copy is still in the pipeline holds
``fp_ready`` low for seven cycles after one fill and fails both benches.
