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
design) and fails unless every such copy reports a counterexample. The rules
that it removes are listed in ``model/model.mk``, and the rules that the
models cannot show are listed below with the reason. Only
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
     - A valid way holds a written translation, no two valid ways hold one
       page, and a write permission granted by a completion stays in the way
       until the way is cleared or replaced. A write replay never faults on a
       page whose own fill granted write, and a replay that misses again finds
       its entry still allocated (or, without ``REPLAY_REARM``, a free one)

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
miss entry, the host's answer to the request sent this cycle, an
invalidation, a context clear and the P2 arbitration. Within the cycle the
model works from R2 backwards to S1, so that each stage reads the registers
of the previous cycle. The S3 valid write therefore reaches the S2 read (the
bypass), and the S1 way write follows the S2 read.

Sizes: 1 set of 1 way, 2 pages, 2 miss entries, 2 accesses (so at most 2
parked lookups), 1 handle, a lane of 2 items, 1 ITag and 1 context. Access 0
reads or writes page 0 or reads page 1, and access 1 reads or writes page 0.
Invalidations cover page 0. The host answers a translation request with a
failure or with exactly the permission asked for (read-only to a read,
read-write to a write).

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
   * - ``STALE_SAME_CYCLE``
     - A write pass does not enter S1 while a probe is in S2 or S3, because
       the write pass's S3 check reads the registered stale mark
   * - ``EXPLICIT_VALID``
     - The write pass writes valid 1 when not stale and 0 when stale
       (design review finding S3)
   * - ``SERIAL_FILL``
     - No read pass starts until the previous write pass has written valid
       (finding S5)
   * - ``PERMISSION_UNION``
     - A fill onto a valid way of the same page keeps both permissions
   * - ``UNION_SKIPS_CLEARED_WAY``
     - The union is dropped when a probe clears the chosen way between the
       two passes
   * - ``REPLAY_REARM``, ``ENTRY_HELD_TO_S4``, ``REPLAY_CREDIT``
     - A replay that misses re-arms its own entry, the entry lives until its
       last replay leaves S4, and replays take output credits
   * - ``STALE_MARK``
     - A probe's S4 marks matching miss entries stale
   * - ``STICKY_FLUSH_MARK``
     - A lookup at P2 keeps the fault mark once its context's flush has begun
   * - ``SLICE_FLUSH_FAULT``, ``FLUSHED_ENTRY_FAULTS``, ``ACK_WAITS_FOR_MISS``
     - The flush faults lookups entering S1 after its probe, flushed entries
       answer with faults and free, and its acknowledge waits for them
       (finding S1)
   * - ``ACK_BEHIND_PROBE``
     - An acknowledge enters the lane after its probe has left S4
   * - ``COMPARE_ALLOCATING``, ``COMPARE_SKIPS_RETIRING``
     - The compare includes allocations reaching the log in its cycle and
       excludes retirements of its cycle

The slice holds a write pass while an invalidation's first probe, or a probe
of the same set, is in S2 or S3. The model has one set and one
probe per invalidation, so it holds the write pass behind every probe in S2
or S3.

The data property ignores a way for the two cycles in which a write pass
has written its SRAM but not yet its valid bit, because the bypass gives any
lookup in S2 the valid bit of that S3 write.

What the cut leaves out
~~~~~~~~~~~~~~~~~~~~~~~

At 2 ways and 2 handles, with the host granting read-write to a read but
never answering with a failure, the model did not finish within five minutes
(stopped at 420 s and 2.45 million states, no error). The three cuts below
bring it to 1.34 million states, although the host now answers with failures
as well. Idle fields are undefined (S4 keeps only what it reads, and a fault response
carries no page or marks), which removes duplicate states and leaves nothing
out.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cut
     - What is no longer checked
   * - 1 way instead of 2
     - The read pass's choice between a way of the same tag, an invalid way
       and the pseudo-LRU victim, the pseudo-LRU update, and the property
       that no two valid ways hold one page. In exchange a fill now evicts
       the other page, which 2 ways and 2 pages never needed, so a stale fill
       over a valid victim (finding S3) and a replay that misses after an
       eviction are reached.
   * - 1 handle instead of 2
     - Two accesses holding translations at once, a drain vector waiting for
       more than one handle, and a retirement and an allocation of different
       handles in one cycle. A second response waits in the lane for the
       handle, which is the lane's stall on an empty FIFO.
   * - No read-write answer to a read request
     - A read-only miss entry that fills a writable translation, and a later
       write hitting it

The model also leaves out the crossbar handshake (the operation select takes
a waiting P2 lookup directly, so the skid entry behind the registered
``lk_ready`` is not modelled), the one-cycle credit return, range walks over
more than one set, more than one slice and lane, and re-enabling a context
after its flush (the message model covers that). Symmetry reduction is not
used, because the restricted lookups make the accesses differ and entries are
allocated lowest first. Deadlock is not checked in the pipeline model, because
rumur's liveness check and a cycle watchdog both took far longer than five
minutes. A lookup that a replay would lose is reported as an error instead.

Results
-------

The figures below come from ``make -f model/model.mk model`` on 4 threads,
on a machine shared with other jobs, so the times vary by about a third
between runs.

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
   * - Pipeline model
     - 1,337,396
     - 3,942,858
     - 86 s (83 to 124 s in other runs)

The whole target, with both checks, the 16 copies with one rule removed and
the compilation of each, took 6 min 16 s.

Counterexamples
---------------

Each line below was found with one rule removed, and each is covered by the
named run of the testbench. The state count is where the search stopped,
which varies a little from run to run because the threads share the work.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 40 22

   * - Rule removed
     - Model
     - States, time
     - Counterexample
     - Bench run
   * - ``STICKY_FLUSH_MARK``
     - messages
     - 7,271, under 1 s
     - A lookup waits at P2 through a whole flush, leaves after
       ``FLUSH_BUSY`` falls and is filled with a translation of the old PASID
     - ``directed_context``
   * - ``STALE_MARK``
     - messages
     - 35,031, under 1 s
     - The invalidation overtakes the completion, the completion fills the
       way after the probe and the invalidation completes with it cached
     - ``directed_fill``, ``directed_storm``, ``stress``
   * - ``ACK_WAITS_FOR_MISS``
     - messages
     - 45,760, under 1 s
     - The flush finishes with a miss entry outstanding, the context is
       enabled again and a new lookup merges into the old entry and faults
     - ``directed_context``
   * - ``COMPARE_ALLOCATED``
     - messages
     - 11,070, under 1 s
     - The invalidation completes while an access of its page is in use
     - ``directed_retire``
   * - ``TWO_PASS_FILL``
     - pipeline
     - 3,034, under 1 s
     - The read pass sets valid in S3 one cycle before the write pass writes
       the SRAM, so a lookup in that window reads a way that holds the old or
       no translation (R1)
     - ``directed_fill``
   * - ``VALID_BYPASS``
     - pipeline
     - 74,512, 4 s
     - A replay one cycle behind a probe reads the valid bit in S2 before the
       probe's S3 clears it and hits. Its response follows the acknowledge,
       so the compare misses its handle and the invalidation completes with
       the access in use
     - ``directed_fill``, ``stress``
   * - ``STALE_SAME_CYCLE``
     - pipeline
     - 67,813, 3 s
     - A probe enters S1 one cycle ahead of a write pass of its page. The
       probe reads the way before the write and clears nothing, and its S4
       stale mark falls in the cycle of the write pass's S3 check, which
       reads the old mark and sets valid. The invalidation then completes
       with the stale translation cached
     - ``directed_fill``
   * - ``EXPLICIT_VALID``
     - pipeline
     - 145,136, 18 s
     - Page 1 is cached. A completion for page 0 overtaken by an
       invalidation of page 0 picks the valid way as victim, the probe finds
       page 1 there and only marks the miss stale, and the write pass
       overwrites the way with page 0 and leaves it valid (finding S3)
     - ``directed_fill``
   * - ``SERIAL_FILL``
     - pipeline
     - 88,493, 7 s
     - Write and read completions of page 0 arrive in consecutive cycles.
       Both read passes see the way invalid, so neither merges, the
       read-only write pass overwrites the writable one, and the write's
       replay faults (finding S5)
     - ``directed_fill``
   * - ``PERMISSION_UNION``
     - pipeline
     - 513,133, 51 s
     - A read-only completion of a read request overwrites the writable entry
       filled by a write request of the same page (R8)
     - ``directed_fill``
   * - ``REPLAY_REARM``
     - pipeline
     - 62,683, 5 s
     - Two lookups are parked on one entry. A probe clears the way between
       their replays, the first replay misses and takes the other entry, and
       the second misses with both entries in use (R2)
     - ``directed_storm``
   * - ``ENTRY_HELD_TO_S4``
     - pipeline
     - 55,854, 2 s
     - The entry frees when its last lookup leaves the park list. A probe then
       clears the way, and the replay still in the pipeline misses with no
       entry to re-arm (R2)
     - ``directed_storm``
   * - ``STALE_MARK``
     - pipeline
     - 16,815, 1 s
     - The completion of a miss overtaken by its invalidation fills the way
       after the probe, and the invalidation completes with it cached
     - ``directed_fill``, ``directed_storm``, ``stress``
   * - ``FLUSHED_ENTRY_FAULTS``
     - pipeline
     - 259,065, 17 s
     - A miss is outstanding when a flush starts. Its stale completion sends
       the request again, the answer (a translation of the old PASID) fills
       the way, and the flush completes with it cached
       (finding S1)
     - ``directed_context``
   * - ``ACK_BEHIND_PROBE``
     - pipeline
     - 97,784, 6 s
     - The acknowledge is pushed when the probe enters S1. A lookup one stage
       ahead hits the way, and its response lands behind the acknowledge, so
       the compare misses its handle
     - ``directed_retire``, ``stress``
   * - ``COMPARE_SKIPS_RETIRING``
     - pipeline
     - 13,736, 1 s
     - A handle retired in the cycle of the compare is written into the
       drain vector after it has been freed
     - ``directed_retire``

Rules that the models cannot show
---------------------------------

Removing any of the rules below from the pipeline model gave no
counterexample, although each run searched the whole state space of the cut
model. The rules stay in the slice. Where the message model shows a rule, the
table says so, and for the others the testbench is the only check.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Rule
     - States, time
     - Why the cut model cannot show it
   * - ``UNION_SKIPS_CLEARED_WAY``
     - 1,345,246, 92 s
     - A probe that clears the chosen way also covers the entry's page, so it
       marks the entry stale and the write pass writes valid 0 anyway. A
       range walk whose stale mark and set probe fall on different cycles is
       not modelled.
   * - ``SLICE_FLUSH_FAULT``
     - 1,352,430, 85 s
     - A lookup goes from P2 into S1 in one step, so the P2 fault already
       catches every lookup of the flushed context. The message model cannot
       show it either, and the testbench does not catch its removal
       (Verification, section Checking the checks).
   * - ``ACK_WAITS_FOR_MISS``
     - 1,702,788, 159 s
     - The context is never enabled again, so a miss entry that outlives the
       flush harms no later lookup. The message model shows it.
   * - ``STICKY_FLUSH_MARK``
     - 1,337,396, 139 s
     - A lookup waiting at P2 is faulted in the cycle of the context write,
       and the context is never enabled again, so the mark is never needed
       after the flush. The message model shows it.
   * - ``REPLAY_CREDIT``
     - 1,444,958, 99 s
     - Two accesses and one acknowledge at a time never fill a lane of two,
       so a replay without a credit cannot overflow it.
   * - ``COMPARE_ALLOCATING``
     - 1,337,396, 83 s
     - The acknowledge reaches the compare one cycle after R1 takes it,
       through ``lane_ack``, so the response just ahead of it is already in
       the log.

Rules added by the model
------------------------

The stale check of a fill's write pass in S3 reads the registered stale
mark, so it misses a probe of the same page that reaches S4 in the same
cycle (the ``STALE_SAME_CYCLE`` counterexample). The slice therefore holds a
write pass out of S1 while an invalidation's first probe, or a probe of the
same set, is in S2 or S3. Any later probe reads the new tag in S2 and clears
the way after the write pass has set valid.

A lookup matched at P1 in the cycle of a ``CONTEXT`` write carries the old
PASID, so the P2 fault mark must be set for it as well as for lookups already
waiting at P2. The mark must be held by the waiting lookup, because a lookup
can wait at P2 for longer than a whole flush.
