Design review
=============

The plan was reviewed twice against the requirements before design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show. The table keeps each failing
case, its severity, the fix now in the plan or the reason for none, and the
test or run that covers it. Test names are runs of the testbench (see
Verification), and model names are the protocol models (see Protocol models).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill reads its set, sets valid in S3 but writes the way SRAM a cycle
       later, so a lookup of the way's old page in between hits an invalidated
       translation, and a probe in between misses the new page
     - serious
     - A fill takes a read pass and a write pass. The write pass writes the
       SRAM at S1, checks the stale mark again and writes valid in S3
     - run ``directed_fill``: a lookup of the old page in each of the four
       cycles after the fill; pipeline model
   * - R2
     - With all 16 miss entries outstanding and stale, a completion frees an
       entry, a new lookup and a replay race for it, and 20 replays have no
       output credit, so a lookup is lost or the slice deadlocks
     - serious
     - An entry and its parked list live until the last replay leaves S4. A
       replay that misses re-arms its own entry, a stale completion resends
       from the same entry, and replays and faults issue against output credit
     - run ``directed_storm``: full miss table and park buffer, range
       invalidation, every lookup answered; pipeline model
   * - R3
     - One handle per lane, refilled a cycle after use, halves the hit rate
     - serious
     - A three-entry free-handle FIFO per lane, counted against
       ``TRACKER_ENTRIES``
     - run ``workload`` (``lookups_per_kcycle`` of 3,600 or more)
   * - R4
     - A completion for a request issued before a core reset fills a reused
       miss entry with another page's translation
     - serious
     - The core reset is the function's reset, shared with the transaction
       layer. Completions that name an entry with no request outstanding are
       dropped and counted
     - runs ``core_reset`` and ``directed_completion``
   * - R5
     - A handle retired late after a core reset, or retired twice, empties a
       drain vector while another access still holds a stale translation
     - serious
     - The DMA engines are reset with ``rst_n``. A retirement of a handle that
       is not allocated is ignored and flagged
     - run ``directed_retire``: double and unknown retirements during a
       pending invalidation
   * - R6
     - A toggle handshake makes a false request after either reset and
       replays a write or returns stale read data
     - serious
     - Four-phase request and acknowledge, idle at reset; a request only while
       the synchronized acknowledge is low; ERROR while the core is in reset
     - runs ``core_reset`` and ``fabric_reset``
   * - R7
     - With the 256-to-1 valid and pseudo-LRU read in S3, the decision path
       has no room for the B stepping's spare gates
     - serious
     - Valid and pseudo-LRU bits are read in S2 with a same-set bypass; the S3
       decision endpoints keep at least 150 ps of setup slack
     - placed and signed-off timing of the S3 endpoints (runs records)
   * - R8
     - A read-only completion overwrites a writable entry of the same page,
       and the replayed write faults
     - moderate
     - A fill onto a valid entry of the same tag keeps the union of the
       permissions
     - run ``directed_fill``: both completion orders
   * - R9
     - A rewritten context keeps the old PASID's translations
     - moderate
     - The write starts a context flush; ``FLUSH_BUSY`` shows it, and the
       context cannot be enabled until it is done
     - run ``directed_context``
   * - R10
     - One in-order output lane per slice caps random traffic at about 0.82
       lookups per cycle per slice
     - moderate
     - None. The slice rate is measured with each slice feeding its own two
       ports, and the random-traffic rate is reported beside it
     - runs ``workload`` and ``random``
   * - R11
     - Four chains per level exceed the chain length
     - moderate
     - Six chains in each slice, five in the tracker, seven core-clock and
       one ``hclk`` chain at the top (37 ports), recounted from the register
       counts of the first synthesis, with the test pins on the north edge
     - scan shift simulation through every chain
   * - R12
     - The clock root planned at the die centre lies inside the tracker
     - moderate
     - The root sits at the north end of the spine, beside ``clk``
     - flat insertion delay and skew report
   * - R13
     - Lateral M6 drop inside a partition is in neither level's analysis
     - moderate
     - A partition's supply pins are only the M6 segments under the top's M7
       straps
     - ``ir`` check of each level
   * - R14
     - A translation request with its PASID prefix is wider than ``tl_tx``
     - moderate
     - The transaction-layer buses carry descriptors, and the endpoint builds
       the header and prefix
     - interface specification; the testbench's transaction-layer model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A context is flushed while a miss of the old PASID is parked, and is
       given to a new PASID before the stale completion returns, so one PASID's
       lookup can receive another's translation
     - serious
     - The flush answers with a fault every lookup of the context that has
       not reached a slice or enters one after the flush's first probe, and
       every lookup parked on the context's miss entries. The slice's
       acknowledge waits until no miss entry of the context is left
     - run ``directed_context``; pipeline model
   * - S2
     - An invalidation of a PASID whose context is being flushed finds no
       context and completes before an access of the old PASID retires
     - serious
     - A flushing context keeps its old PASID for invalidation matching until
       the flush is done, and such invalidations queue normally
     - run ``directed_context``
   * - S3
     - A stale fill over a valid victim leaves the victim's valid bit set
       over the revoked translation
     - serious
     - The write pass writes the chosen way's valid bit explicitly, 0 when the
       miss is stale
     - run ``directed_fill``; pipeline model
   * - S4
     - A read retired as soon as it is issued lets the invalidation complete
       while the read is still in flight
     - serious
     - A read retires on its last completion, and a write on its acceptance by
       the transaction layer, ordered ahead of later invalidation completions
     - interface specification (retirement ports); the testbench's DMA model
   * - S5
     - Two fills of one page in consecutive cycles miss each other's write,
       so a read-only fill overwrites a writable one, or two ways hold the page
     - serious
     - No fill's read pass starts until the previous fill's write pass has
       written its valid bit
     - run ``directed_fill``; pipeline model
   * - S6
     - A translation request blocked for non-posted credit holds an
       invalidation completion behind it on ``tl_tx``
     - serious
     - ``tl_tx`` has a ready for each kind (``tl_tx_ready`` posted,
       ``tl_tx_np_ready`` non-posted), and a descriptor that is not taken may
       be replaced
     - run ``directed_link``

Review of the B stepping changes
--------------------------------

The two B stepping changes were reviewed before their RTL was written, by a
reviewer with no part in them, working from the requirements, the
specification and the change as the plan describes it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A parked write whose completion granted W = 1 faults when its replay,
       delayed for output room, finds a read-only entry that a later read
       request filled after the write's own fill was evicted or invalidated.
       The specification promised a second request
     - moderate
     - The specification states the outcome (a fault) in the replay rule and
       the B stepping's outcome table. The logic fix was not taken, for the
       gate count and timing reasons in the plan
     - run ``directed_write_refill_race``: eviction by four fills while the
       slice's responses have no room, then a read-only refill
   * - B2
     - A probe that reaches the slice while the write's request still waits
       there is cleared by the request's transfer, so the fill is cached and
       one request is sent, where the outcome table said two
     - minor
     - The rule and the outcome row name the window from the request leaving
       the slice to the fill
     - run ``directed_write``: request held in the slice behind a full
       request buffer, then the invalidation
   * - B3
     - The fill keeps the cached R over a returned ``ppn`` with R = 0, and U
       follows the last completion, which "union of permissions" and "in
       either order" did not say
     - minor
     - The specification gives the filled entry field by field, and the
       window until the host's invalidation
     - run ``directed_write``: upgrade answered with another ``ppn``, R = 0
       and W = 1, and a read before the invalidation
   * - B4
     - An invalidation between a write's request and its fill causes a second
       request, both answered W = 0, against "at most one request"
     - minor
     - The sentence counts one request plus one for each re-send that an
       eviction or invalidation causes
     - run ``directed_write``: the case, counting requests and ``MISSES``
   * - B5
     - The two new flops reset through a gate on their D input, a new
       connection to the reset net that the plan said was not needed. The
       plan also listed ``answer_fault`` as changed
     - minor
     - The plan counts the reset gates against the top's 30 and lists only
       ``answer`` and ``s3_miss`` as changed, with ``touch_hit`` kept
     - run ``directed_no_context``: core reset with both bits 4 set and
       ``irq`` high, then both read 0 and ``irq`` low

Changes after the reviews
-------------------------

Three later changes alter the plan: the scan chain count above, a crossbar
output register on every slice that takes the ninth cycle of a hit, and the
second ready on ``tl_tx``. They are recorded in the plan and the run records.

Review of the later changes
---------------------------

After the RTL freeze, the changes since the first review (the registered
crossbar inputs, the split ``tl_tx`` ready, the context-flush rules,
serialized fills, the retirement rule, 37 scan chains and the partition
clock-pin delay buffers) were reviewed once more against the requirements,
from the plan, the interface specification, the budgets and the integration
notes, with the RTL read to confirm a case. None of the findings needs an RTL
change, and the A stepping's RTL stays frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A flush waits for a translation completion while 32 invalidations fill
       the queue behind it. A specification that lowers ``tl_rx_ready`` for a
       full queue keeps that completion off the link, and the flush never ends
     - serious
     - The interface specification states that ``tl_rx_ready`` never falls
       for a full queue and that completions are always accepted. The RTL
       holds only an invalidation that finds no room, which a requester that
       keeps to 32 outstanding requests never sends
     - run ``directed_flush_queue``
   * - L2
     - A flush of context 7 starts one cycle before a one-page invalidation of
       another PASID, which then waits for the flush's walk and its miss's
       round trip, far beyond the 64 cycles promised with nothing ahead
     - moderate
     - The interface specification counts a flush as a request ahead and
       bounds the wait from the end of the ``CONTEXT`` write and from the last
       completion of the flushed context
     - run ``directed_bound``: the 64-cycle bound with nothing ahead and the
       flush bound behind a flush, with and without a miss outstanding
   * - L3
     - The sustained rate and the choice of 56 entries assume retirement 8
       cycles after the response, while a read retires on its last
       completion, a host round trip later
     - moderate
     - None in the RTL. The interface specification gives the rate as
       56 / (*d* + 6) lookups per cycle for a retirement delay *d*, 4,000 per
       1,000 cycles at 8, which is also the slices' limit, and 55.7 at 1,000
     - run ``long_retire``: the rate with ``rt_valid`` 1,001 cycles after
       ``lk_rsp_valid``, checked against the formula
   * - L4
     - A slice has 11 or more miss entries waiting on completions. The
       admission rule keeps the lookups between acceptance and S4 plus the
       used entries within 16, so ``lk_req_ready`` falls although every new
       lookup hits
     - moderate
     - None in the RTL. The interface specification (lookup rate) states that
       with *m* entries in use a slice takes at most 16 - *m* lookups in any
       five cycles: 1,000 lookups per 1,000 cycles for 0 to 11 entries, then
       800, 600, 400 and 200, and none at 16
     - run ``directed_hits``: ``hits_per_kcycle_misses_N`` for 0, 4, 8 and
       11 to 15 held misses, within 5% of the table
   * - L5
     - The interface specification had a one-page invalidation of every
       context walk every set, while the plan and the slices probe one set,
       so a reference model built from it expects about 280 cycles
     - moderate
     - The interface specification follows the plan: a one-page
       invalidation probes one set in each slice, for one context or all
     - run ``directed_all_contexts``: its duration, with and without a PASID,
       and its wait for accesses of two contexts

