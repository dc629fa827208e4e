Protocol models
===============

The ordering of invalidations against translation use is the main job of the
block, so it is checked in two Murphi models before the tracker RTL and the
slice's miss, fill and invalidation logic are written. Both are explicit-state
models checked with rumur, at the smallest size at which requests collide.
``model/atc_messages.m`` holds the messages between the DMA engines, the
slice, the tracker, the host and software. ``model/atc_pipeline.m`` holds one
slice, its response lane and the tracker cycle by cycle.

Running the models
------------------

The models run outside CI. From the project root::

   make -f model/model.mk model

The target generates the C verifiers in ``build/model/``, compiles them with
``-O2 -mcx16`` and runs each on 4 threads with a limit of 300 s. It fails when
a model reports an error or runs out of time. It then removes one rule at a
time (each rule is a boolean constant near the top of a model, true in the
design) and fails unless every such copy reports a counterexample. Only
``rumur`` and a C compiler are needed (Debian package ``rumur``).

Properties
----------

Every copy of a translation carries a mark for each invalidation and for the
context flush. The host sets the mark on every copy that exists when it sends
the invalidation (way entries, completions in flight, miss entries holding
fill data, pipeline registers, lane items and accesses in use). A lookup
matched against the old PASID carries the flush mark for its whole life.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Data
     - After an invalidation or flush completes, no valid way, response in
       the pipeline, lane or response register carries its mark
   * - Order
     - After an invalidation or flush completes, no access in use carries its
       mark (every covered access retired first)
   * - Ownership
     - An allocated handle belongs to exactly one access, a drain vector waits
       only for allocated handles, a lookup is parked at most once, and a
       response goes only to an access that waits for one
   * - Deadlock
     - Message model only: from every state a state is reachable in which
       every lookup is answered, every invalidation completed and no flush
       busy
   * - Unexpected message
     - A completion for an entry with no request outstanding, an
       acknowledge without a broadcast, a retirement of a handle that is not
       in the log, or a fault from a flushed entry to a lookup of the new
       context is an error
   * - Pipeline only
     - No two valid ways hold one page, and a write permission granted by a
       completion stays in the way until the way is cleared or replaced

Message model
-------------

Each step is one message sent or received. Sizes: 2 accesses, 2 handles,
2 ITags, 1 context, 1 page, 1 miss entry, a response lane of 3 items and an
invalidation queue of 2. The host answers a translation request with success
or failure, may send an invalidation at any time, and its invalidation
requests may pass its translation completions (a posted request may pass a
completion on the link), which is what makes a completion stale. Software may
clear and enable the context at any time.

Decisions made for this model:

* The step from P2 into the slice is atomic, because it is one register hop.
* The host answers every translation request it accepts without waiting for
  an invalidation completion. A host that holds translation completions back
  until an invalidation completes deadlocks with the design, because a flush
  acknowledge waits for the flushed context's miss entries, and queued
  invalidations wait behind the flush.
* A miss does not merge into an entry that is already answering its lookups
  with faults. It waits for the entry to free instead, so that a lookup never
  receives the failure of a request it did not wait on.

The model leaves out permissions, more than one context and page, and the
formatter's choice between posted and non-posted descriptors.

Pipeline model
--------------

One rule is one clock cycle. Its parameters are the inputs of that cycle: a
new lookup (access, page, write), a retirement, a completion delivered to a
miss entry, the host's answer to the request sent this cycle (failure,
read-only, read-write), an invalidation, a context clear and the P2
arbitration. Within the cycle the model works from R2 backwards to S1, so
that each stage reads the registers of the previous cycle. The S3 valid write
therefore reaches the S2 read (the bypass), and the S1 way write follows the
S2 read.

Sizes: 1 set of 2 ways, 2 pages, 2 miss entries, 2 parked lookups (one per
access), 2 handles with both in the lane FIFO, a lane of 2 items, 1 ITag and
1 context. Writes and page 1 are restricted to keep the run under five
minutes: only page 0 is written and only access 0 looks up page 1, and
invalidations cover page 0.

.. list-table:: Rules in the pipeline model
   :header-rows: 1
   :widths: 30 70

   * - Switch
     - Rule
   * - ``TWO_PASS_FILL``
     - The read pass chooses the way, the write pass writes the SRAM at S1
       and the valid bit at S3
   * - ``VALID_BYPASS``
     - S2 sees the valid bits written by S3 in the same cycle
   * - ``EXPLICIT_VALID``
     - The write pass writes valid 1 when not stale and 0 when stale
   * - ``SERIAL_FILL``
     - No read pass starts until the previous write pass has written valid
   * - ``PERMISSION_UNION``
     - A fill onto a valid way of the same page keeps both permissions
   * - ``REPLAY_REARM``, ``ENTRY_HELD_TO_S4``, ``REPLAY_CREDIT``
     - A replay that misses re-arms its own entry, the entry lives until its
       last replay leaves S4, and replays take output credits
   * - ``STALE_MARK``, ``STALE_SAME_CYCLE``
     - A probe's S4 marks matching entries stale, and the write pass's S3
       check sees a mark made by S4 in the same cycle
   * - ``STICKY_FLUSH_MARK``
     - A lookup at P2 keeps the fault mark once its context's flush has begun
   * - ``SLICE_FLUSH_FAULT``, ``FLUSHED_ENTRY_FAULTS``, ``ACK_WAITS_FOR_MISS``
     - The flush faults lookups entering S1 after its probe, flushed entries
       answer with faults and free, and its acknowledge waits for them
   * - ``ACK_BEHIND_PROBE``
     - An acknowledge enters the lane after its probe has left S4
   * - ``COMPARE_ALLOCATING``, ``COMPARE_SKIPS_RETIRING``
     - The compare includes allocations reaching the log in its cycle and
       excludes retirements of its cycle

The model leaves out the crossbar handshake (the operation select admits a
waiting P2 lookup directly, so the skid entry behind the registered
``lk_ready`` is not modelled), the one-cycle credit return, range walks over
more than one set, more than one slice and lane, and re-enabling a context
after its flush (the message model covers that). Deadlock is not checked in
the pipeline model, because rumur's liveness check and a cycle watchdog both
took far longer than five minutes at this size. A lookup that a replay would
lose is reported as an error instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time on 4 threads
   * - Message model
     - 136,088
     - 669,810
     - 3 s
   * - Pipeline model, stopped at 420 s
     - more than 2,450,000, no error
     - more than 4,500,000
     - did not finish

The pipeline model does not yet finish within five minutes at this size, so
``make -f model/model.mk model`` fails on it by time-out. Its run is a
partial search, which covers every state within the depth it reached. The
next cut is to drop page 1 writes from the host's answers or the second
handle.

Counterexamples
---------------

Each line below was found with one rule removed, and each becomes a directed
test of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - Rule removed
     - Model
     - Counterexample
     - Test
   * - ``STICKY_FLUSH_MARK``
     - messages
     - A lookup waits at P2 through a whole flush, leaves after
       ``FLUSH_BUSY`` falls and is filled with a translation of the old PASID
     - Hold a lookup at P2 with ``lk_ready`` low across a complete flush
   * - ``STALE_MARK``
     - messages
     - The invalidation overtakes the completion, the completion fills the
       way after the probe and the invalidation completes with it cached
     - Send an invalidation ahead of an outstanding completion for its page
   * - ``ACK_WAITS_FOR_MISS``
     - messages
     - The flush finishes with a miss entry outstanding, the context is
       enabled again and a new lookup merges into the old entry and faults
     - Clear a context with a miss outstanding, enable it and look up the
       same page before the completion
   * - ``COMPARE_ALLOCATED``
     - messages
     - The invalidation completes while an access of its page is in use
     - Invalidate a page with an access in use and retire it late
   * - ``TWO_PASS_FILL``
     - pipeline
     - With the valid bit set by the read pass, a way becomes valid while its
       SRAM still holds the old or no translation (R1)
     - Fill a way cleared by an invalidation and look up the old page in each
       of the four following cycles
   * - ``STALE_SAME_CYCLE``
     - pipeline
     - A probe enters S1 one cycle ahead of a write pass of its page. The
       probe reads the set before the write and clears nothing, and its S4
       stale mark falls in the cycle of the write pass's S3 check, which
       reads the old mark and sets valid. The invalidation then completes
       with the stale translation cached
     - Issue an invalidation probe exactly one cycle ahead of a fill's write
       pass for the same page
   * - ``PERMISSION_UNION``
     - pipeline
     - A read-only completion of a read request overwrites the writable entry
       filled by a write request of the same page (R8)
     - Two completions for one page, read-only and read-write, in both orders
   * - ``REPLAY_REARM``
     - pipeline
     - A replay that misses after an invalidation finds no free miss entry
       and its lookup is lost (R2)
     - Fill the miss table, invalidate the range while replays run, and check
       that every lookup is answered

The rules ``VALID_BYPASS``, ``EXPLICIT_VALID``, ``SERIAL_FILL``,
``REPLAY_CREDIT``, ``ENTRY_HELD_TO_S4``, ``STALE_MARK``,
``STICKY_FLUSH_MARK``, ``SLICE_FLUSH_FAULT``, ``FLUSHED_ENTRY_FAULTS``,
``ACK_WAITS_FOR_MISS``, ``ACK_BEHIND_PROBE``, ``COMPARE_ALLOCATING`` and
``COMPARE_SKIPS_RETIRING`` were not checked with the rule removed in the
pipeline model at its final size. ``EXPLICIT_VALID`` (case 3 of the second
review) ran 240 s without a counterexample before it was stopped. In the
message model, ``SLICE_FLUSH_FAULT`` gives no counterexample, because a P2
lookup enters the slice in one step there and the P2 mark already faults it.

Rule added by the model
-----------------------

The stale check of a fill's write pass in S3 must also see a probe of the
same page in S4 in the same cycle, as the ``STALE_SAME_CYCLE`` counterexample
shows. The slice must compare the probe in S4 with the entry of the write
pass in S3, and treat a match as stale.

A lookup matched at P1 in the cycle of a ``CONTEXT`` write carries the old
PASID, so the P2 fault mark must be set for it as well as for lookups already
waiting at P2. The mark must be held by the waiting lookup, because a lookup
can wait at P2 for longer than a whole flush.
