Verification
============

The top-level testbench (``atc_tb``) drives ``atc_top`` only through its
pins. Eight DMA engine models, a transaction-layer model and an AHB-Lite
master surround the block, and one reference model, shared by all of them,
checks every response, descriptor and register read. The bench is written
from the interface specification and the design plan, and it knows nothing
of the RTL beyond the port list of ``atc_top``.

Running the bench
-----------------

You run the bench from the project root. It is built by Verilator
(``--binary --timing``) and needs no DPI, no file input and no parameter
override.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make bench``
     - Builds the bench in Verilator and runs all nineteen runs, with their
       figures and run times
   * - ``make bench-NAME``
     - Runs one run, for example ``make bench-directed_fill``
   * - ``make bench-sim``
     - Runs every run in the simulator, with the commands defined in
       ``tools/``
   * - ``make bench-clean``
     - Removes the bench's build and logs

Each run writes ``build/bench/NAME.log``. A run passes when the binary exits
cleanly, its last ``BENCH`` line is ``BENCH PASS``, and no ``BENCH FAIL`` or
``%Error`` line appears. To repeat a run by hand with other settings, call the
binary directly, for example
``build/bench/obj/Vatc_tb +test=stress +seed=3 +trace +period_ns=1``.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 28 72

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table of runs below. Several names separated by
       commas run one after the other, each from both resets with a new
       reference model, and the watchdog restarts for each
   * - ``+period_ns=P``
     - ``clk`` period in ns, 1.0 when absent. Sign-off appends
       ``+period_ns=1`` to every run
   * - ``+hclk_ns=P``
     - ``hclk`` period in ns, twice the ``clk`` period when absent
   * - ``+seed=N``
     - Seed of the bench's random choices
   * - ``+trace``
     - Prints every lookup, response and descriptor with its cycle
   * - ``+retire_delay=N``
     - Cycles from the edge at which the engine model samples a response to
       the one at which it raises ``rt_valid``, in ``workload`` (8 when
       absent) and ``long_retire`` (1,000 when absent). The retirement delay
       *d* of the interface specification is N + 1
   * - ``+range_pct=N``
     - Share of the workload's background invalidations that cover a range,
       0 when absent
   * - ``+watchdog_cycles=N``
     - The run fails after this many ``clk`` cycles, 60,000 when absent
   * - ``+walk_cycles=N``
     - Longest walk that the reference model allows an invalidation or flush
       ahead of a request, 520 when absent
   * - ``+slice_slack=N``
     - Cycles that the reference model allows for lookup responses ahead of
       a slice's acknowledge, for each request, 16 when absent

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Part
     - File
     - Function
   * - ``atc_tb``
     - ``tb/atc_tb.sv``
     - Clocks, resets, the block instance ``dut``, register access, watchdog
   * - Tests
     - ``tb/atc_tb_tests.svh``
     - One task for each run, included in ``atc_tb``
   * - Slice tests
     - ``tb/atc_tb_tests_slice.svh``
     - The tasks of ``directed_hits`` and ``directed_input_flush``, included
       beside the other tests
   * - Invalidation tests
     - ``tb/atc_tb_tests_invalidate.svh``
     - The runs of the review of the later changes and of the access log,
       included in ``atc_tb``
   * - Reference model
     - ``tb/atc_tb_pkg.sv``
     - Page tables, grants, contexts, outstanding lookups, accesses and
       invalidations, and every check
   * - ``atc_dma_engine``
     - ``tb/atc_dma_engine.sv``
     - One for each port. It offers lookups, holds each until it transfers,
       checks its response and retires its handle
   * - ``atc_tl_model``
     - ``tb/atc_tl_model.sv``
     - Answers translation requests, sends invalidation requests and
       receives their completions
   * - ``atc_ahb_master``
     - ``tb/atc_ahb_master.sv``
     - Single 32-bit transfers, with ``hready`` tied to ``hreadyout``

The core clock first rises at 1.0 ns and the fabric clock at 1.83 ns, so at
the default periods the two never share an edge. Every bench signal changes
just after a rising edge of its clock, and both resets change between edges.
At power-up both resets are held for 12 ``clk`` cycles. No output is judged
before the fourth ``clk`` edge of a reset, so the bench can also run on
netlists that start from random states.

An engine offers a new lookup whenever one of its eight tags is free and its
traffic mode asks for one. A translated access is retired a set number of
cycles after its response, on its own port or on any port. A run may hold
retirements, hold the transaction-layer model's completions, inject raw
descriptors and stray retirements, and change the ready rates of ``tl_tx``.

Reference model
---------------

The transaction-layer model keeps a page table for every PASID. Each version
of a page-table entry gets a translated page number that no other version
uses, so the ppn of a response names exactly one PASID, page and version. A
translation request is answered from the version current when the request
arrives, after a random delay. A read request (``no_write`` set) can be
granted without W even when the page is writable. When the model changes a
page, the old version is superseded and an invalidation covering it follows.
The old version dies when an invalidation that arrived after the change
completes, and every version dies at a core reset.

Where the specification leaves the order free, the model accepts any outcome
that some allowed order produces. A response is checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Tag
     - Every accepted lookup gets exactly one response on its own port with
       its own tag. A response with no lookup waiting fails, and so does a
       lookup still waiting when the run drains.
   * - Translation
     - The ppn was granted for the lookup's PASID and page, after the last
       core reset and before the response, and its version is not dead. The
       access type is allowed by the union of the permissions of the live
       grants of that page, and at least one of them has U = 0.
   * - Fault
     - Handle and ppn are 0. A fault is allowed only when ``CTRL.ENABLE`` is
       0, when the PASID has no valid context, when a ``CTRL`` or ``CONTEXT``
       write touching it falls between 4 cycles before acceptance and the
       response (this includes every flush), when a failed completion for the
       page was sent after acceptance, or when a live grant of the page lacks
       the permission or has U = 1. A lookup that no rule lets translate
       must fault.
   * - Handle
     - No other unretired access holds the handle.
   * - Hit latency
     - A directed hit with no contention arrives at most 9 cycles after the
       edge that accepted it.

The other checks cover the descriptors, registers and resets.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Translation request
     - Kind 2'b01 and zero low bits. At most one request is outstanding for
       each miss tag. The PASID belongs to a valid or flushing context, the
       slice in the tag is the slice hash of that context and the page, and a
       lookup of that PASID and page is still waiting for its response.
   * - Invalidation completion
     - Kind 2'b10, one ITag bit, the requester ID of an outstanding request,
       and zero low bits. No access of a covered PASID and page may be
       unretired if it was answered before the request arrived or from a
       version superseded before then. The request completes before the run
       drains.
   * - Flush
     - ``FLUSH_BUSY`` shows the context's bit until every access of the old
       PASID has retired.
   * - Replacement
     - In ``directed_fill`` and ``core_reset`` the bench keeps the ways and
       pseudo-LRU bits of every set, by the rule of the interface
       specification (Capacity and replacement). It looks up at most one page
       of each set at a time, and each lookup must hit or miss as that model
       says. A miss shows as exactly one translation request for the page.
   * - Merge
     - In ``directed_hits``, reads of a page whose request is outstanding, or
       whose completion waits for the fill, send no second request. A write
       behind a read's request sends its own, and later lookups of either
       kind send none.
   * - Lookup rate
     - In ``directed_hits``, the lookups that one slice takes in 1,000 cycles
       of hits, with a number of misses held, must not exceed the figure of
       the interface specification (Lookup rate) and must come within 5% of
       it.
   * - Invalidation time
     - Every completion is due by the later of two times, as the interface
       specification gives them (Invalidation timing): 9 edges after the
       last retirement of an access that the request may wait for, and the
       time that it would take alone behind the requests ahead of it. An
       access may be waited for when it was answered before the completion,
       its context number is the request's or the request covers every
       context, and its page bits 15:0 agree above the range size. The time
       alone counts each request ahead by its kind, a walk as 520 cycles,
       and 16 cycles for each request's slice acknowledges. Descriptors on
       ``tl_tx`` from 9 cycles before the due time add their listed delays.
       A completion after that fails as late, so a log entry that matches a
       request it should not shows even though it only delays the
       completion.
   * - Core reset
     - From the fourth ``clk`` edge after ``rst_n`` falls until its release,
       ``lk_req_ready``, ``tl_rx_ready``, ``lk_rsp_valid`` and ``tl_tx_valid``
       are 0 and a register transfer gets an ERROR response.
   * - AHB-Lite idle
     - ``hreadyout`` is high whenever no transfer is in progress, and after the
       first ``hclk`` edge of a fabric reset, as the AHB-Lite protocol
       requires of a slave.
   * - Registers
     - Read values follow the register map. ``STATUS`` holds exactly the
       events that the run caused. ``irq`` is checked 3 ``clk`` cycles after
       the transfer that changed ``STATUS`` or ``IRQ_MASK``. At the end of
       every run, ``LOOKUPS``, ``FAULTS``, ``MISSES`` and ``INVALIDATIONS``
       equal the bench's own counts since the last core reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Run
     - What it does
     - Covers
     - Figures
   * - ``workload``
     - Ports 2s and 2s+1 send only pages that hash to slice s, from 256 pages
       a slice, so that every slice has a lookup waiting in nearly every
       cycle. Each access is retired with ``rt_valid`` high 9 cycles after
       its ``lk_rsp_valid``. 2% of lookups go to new pages,
       whose completions come 4 to 12 cycles after the request, and a single
       page is changed and invalidated about every 400 cycles. After a
       warm-up, a 4,000-cycle window is measured.
     - R3
     - ``lookups_per_kcycle``, ``workload_hit_pct``,
       ``workload_latency_max``, ``window_start_ns``, ``window_end_ns``
   * - ``random``
     - The same pages, sent from any port to any slice at random, with
       retirements on random ports. 3,000 cycles are measured.
     - R10
     - ``lookups_per_kcycle_random``, ``random_hit_pct``,
       ``random_latency_max``
   * - ``stress``
     - Six pages of every context crowd each of eight sets, with absent,
       read-only and untranslated pages, long and short completion delays,
       random ``tl_tx`` readies, and single, range and global invalidations.
       Retirements are held for 300 cycles, ``CTRL.ENABLE`` is turned off and
       on, and a busy context is flushed and enabled again. ``hclk`` runs at
       2.26 times the ``clk`` period, so the register crossing sees every
       phase.
     - R2, R8, R9
     -
   * - ``core_reset``
     - Two core resets alone in random traffic, with stray retirements and a
       register write during the reset, and lookups, a descriptor, a
       retirement and a register read in the first cycle after it. Then a page
       cached in each set of every slice must miss again after a quiet core
       reset.
       After one more, all 32 contexts take the inverse of the PASIDs that
       ``registers`` uses, and each context misses once.
     - R4, R5, R6
     -
   * - ``fabric_reset``
     - Fabric resets cut a register read and a register write short, and one
       comes while idle. The first access after each is checked. Then, after
       each of four more fabric resets, a write or a read of ``IRQ_MASK`` has
       its address phase sampled at the first or the second ``hclk`` edge
       after ``hresetn`` rises. Each must be held with ``hreadyout`` low,
       end OKAY and take effect, and each write is read back. Core traffic
       runs throughout.
     - R6
     -
   * - ``registers``
     - Every register, addresses outside the map, a byte transfer, every
       ``STATUS`` event with ``irq``, each mask bit alone, write-one-to-clear,
       ``CTRL.ENABLE`` and a refused ``CONTEXT`` write. Each of the 32
       contexts misses once, so that every PASID bit of every context is seen
       in a translation request.
     -
     -
   * - ``directed_fill``
     - Hit latency on every port and slice. A fill into a way cleared by an
       invalidation, with a lookup of the old page in each of 16 cycles
       around it, in four rounds. A stale fill over a valid victim, first
       with the invalidation long before the completion and then with the
       invalidation arriving 1 to 12 cycles ahead of it, so that the probe
       meets the fill between its two passes. Read and write completions of
       one page, in both orders and 1 or 24 cycles apart, in every slice,
       followed by a write that must hit. After a quiet core reset, all four
       ways of every set of every slice are filled, the sets are given four
       pseudo-LRU states, each takes a fifth page, and exactly the victim
       must miss afterwards.
     - R1, R8, S3 and S5
     -
   * - ``directed_storm``
     - 64 lookups of 20 pages fill the miss table and park buffer of one
       slice. Every page then changes, one range invalidation covers them
       all, and the held completions arrive stale.
     - R2
     -
   * - ``directed_completion``
     - Completions of requests from before a core reset, and completions
       naming free miss entries beside a busy one. Nothing may be filled or
       answered from them, and ``STATUS.UNKNOWN_COMPLETION`` is set.
     - R4
     -
   * - ``directed_retire``
     - Four accesses of one page are held while it is invalidated. One is
       retired, then retired again, and two handles that nobody holds are
       retired. The invalidation must wait for the other three. Then ITag 31
       completes alone, and ITags 27 and 29 wait for one access, so that a
       single retirement releases both.
     - R5
     -
   * - ``directed_link``
     - A one-page and a 16-page invalidation with nothing to wait for are
       timed. Then ``tl_tx_np_ready`` stays low for 500 cycles with
       translation requests waiting, while three invalidation completions, one
       of them waiting for a retirement, must leave. Last, six misses in every
       slice wait 400 cycles for credit, the second context is flushed
       meanwhile, and every lookup must be answered.
     - S6
     - ``invalidation_page_cycles``, ``invalidation_range_cycles``
   * - ``directed_context``
     - A context is rewritten from PASID A to B with translations cached,
       accesses unretired and misses outstanding. An invalidation of A, a
       refused write and lookups of both PASIDs follow during the flush, and
       the context is used for B afterwards. It is then cleared and enabled
       again with the same PASID.
     - R9, S1 and S2
     -
   * - ``directed_input_flush``
     - In seven rounds, 40 lookups of another context are parked on five
       misses in slice 0, and their replays are released from 20 cycles
       before to 4 cycles after a write that flushes the first context.
       Lookups of both contexts queue behind the replays in the slice's input
       queue while the flush arrives. Each round also holds a miss of the
       flushed context and answers it two cycles later than the round
       before, so that in some rounds the flush reaches it between the passes
       of its fill. Lookups of the other context must be translated, and
       lookups of the flushed context sent after the write must fault. A new
       PASID in the flushed context must then miss on every page. Last,
       misses of both contexts are held across a flush, first at the link
       and then for request credit. ``FLUSH_BUSY`` must stay set while they
       wait, the flushed context's lookups must fault and the other
       context's must be translated.
     - S1
     -
   * - ``directed_hits``
     - Every set of every slice takes four fills and eight rounds of random
       hits and fills against the replacement model. After a quiet core
       reset, a full set in each slice is read and written in every way, with
       read-only, write-only, read-write and untranslated pages rotated over
       the ways. In every miss entry of one slice, reads arrive while the
       entry's completion waits for the fill, and an invalidation lands
       between a fill and its four replays. A write behind a read must send
       its own request. Last, one slice gets only hits from all eight ports
       while 0, 4, 8 and 11 to 15 of its misses are held.
     - L4
     - ``hits_per_kcycle_misses_N`` for each number N of held misses

   * - ``directed_flush_queue``
     - A flush of a context waits for the completion of its miss in slice 2,
       and 32 invalidations, one on every ITag, for a valid, the flushing and
       an unknown PASID, queue behind it. All 32 must be accepted with
       ``tl_rx_ready`` low for no more than one cycle at a time, none may
       complete ahead of the flush, and the held translation completion must
       then be accepted. The flush and all 32 invalidations must finish.
     - L1
     - ``tl_rx_ready_low_max``
   * - ``directed_bound``
     - A one-page invalidation with nothing ahead must complete within 64
       cycles. Context 7 is then flushed while its miss waits 400 cycles for
       its completion, and a one-page invalidation of another PASID follows
       the ``CONTEXT`` write. It must complete within 64 cycles of the later
       of 266 cycles after the write and 41 cycles after the completion (40
       and one waiting lookup). Last, the same with no miss outstanding but
       an access of context 7 held until the invalidation has completed,
       within 266 + 64 cycles of the write.
     - L2
     - ``invalidation_bound_cycles``, ``invalidation_behind_flush_cycles``,
       ``invalidation_behind_walk_cycles``
   * - ``long_retire``
     - The workload's traffic from 64 pages a slice, with ``rt_valid``
       high 1,001 cycles after each ``lk_rsp_valid``. After 2,500 cycles a
       4,000-cycle window is measured, and the rate must be within 5% of
       1,000 x 56 / (1,001 + 6) lookups per 1,000 cycles.
     - L3
     - ``long_retire_lookups_per_kcycle``,
       ``long_retire_expected_per_kcycle``
   * - ``directed_all_contexts``
     - One-page invalidations of every context, without a PASID and with
       ``global`` set, must complete within 64 cycles, and one covering
       every page of every context is timed. Then one page cached in two contexts and an unrelated page
       are each held by an access, and a one-page invalidation without a
       PASID must wait until both contexts' accesses have retired.
     - L5
     - ``invalidation_all_contexts_cycles``,
       ``invalidation_global_page_cycles``,
       ``invalidation_all_contexts_walk_cycles``
   * - ``directed_drain``
     - In each slice, accesses of one context are held on the upper seven
       handles of every quarter of the handle pool, and then on the lower
       seven, one access per page, first with context 31 and then with
       context 0, so that every context bit of a log entry is seen high and
       low. Hits in the other three slices meanwhile turn over the handles
       parked in their lanes, so that every handle of the half can be held.
       One at a time, invalidations that cover none of them (another
       page of the context, the page in the other context, or a range of a
       context without accesses) must complete while they are held, with
       hits in the slice that retire 60 cycles after their responses. A flush
       of the context without accesses must finish too. Then each held page
       is changed and invalidated, the accesses retire one at a time in
       random order, and each completion must come 9 cycles after its own
       access's retirement. Last, in each slice, lookups keep a range walk
       at half speed while the other three slices are idle, and the page
       being looked up lies in set 0xF0.
     - access log
     -

Sign-off allows twelve runs of a bench, so the design descriptions give
``directed_context`` and the two slice runs as a single run,
``+test=directed_context,directed_input_flush,directed_hits``, and
``directed_retire`` and the five runs above as another,
``+test=directed_retire,directed_flush_queue,directed_bound,long_retire,directed_all_contexts,directed_drain``.
Each test of such a run starts from both resets and a new model. ``make
bench`` runs each test alone.

S4 of the second review (when a read or write counts as retired) is a
rule for the DMA engines. The engine model retires each access a fixed time
after its response, which stands for either kind.

Results
-------

The runs below were measured in Verilator 5.046 on the current RTL, one
thread each. ``TRACKER_ENTRIES`` is 56.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Run
     - Cycles
     - Time (s)
     - Result
   * - ``workload``
     - 7,619
     - 1.22
     - pass, ``lookups_per_kcycle`` 3,620 against the limit of 3,600
   * - ``random``
     - 6,607
     - 0.95
     - pass, ``lookups_per_kcycle_random`` 2,911
   * - ``stress``
     - 9,127
     - 1.13
     - pass
   * - ``core_reset``
     - 8,559
     - 1.19
     - pass
   * - ``fabric_reset``
     - 1,741
     - 0.20
     - pass
   * - ``registers``
     - 5,285
     - 0.71
     - pass
   * - ``directed_fill``
     - 21,513
     - 2.51
     - pass
   * - ``directed_storm``
     - 867
     - 0.10
     - pass
   * - ``directed_completion``
     - 621
     - 0.10
     - pass
   * - ``directed_retire``
     - 907
     - 0.17
     - pass
   * - ``directed_link``
     - 2,009
     - 0.28
     - pass, ``invalidation_page_cycles`` 21, ``invalidation_range_cycles`` 276
   * - ``directed_context``
     - 1,221
     - 0.16
     - pass
   * - ``directed_input_flush``
     - 10,567
     - 0.80
     - pass
   * - ``directed_hits``
     - 26,463
     - 2.60
     - pass, ``hits_per_kcycle_misses_N`` 1,000 for N of 0, 4, 8 and 11,
       then 800, 600, 400 and 200 for 12 to 15

Together the first twelve runs take about 9 s in Verilator and 11 s in the
simulator, where every run passes as well. The two slice runs were measured
in the bench check of ``signoff run signoff/atc_slice.toml`` on the bench of
commit 514ab6d, which passed all nineteen runs, as did the same check of
``atc_top``. They add about 3.5 s in Verilator and pass in the simulator
too.

The hit rate of one slice follows the interface specification (Lookup rate)
exactly. Every lookup holds its place for five cycles, so with 15 misses held
the slice takes one lookup in five cycles, and up to 11 held misses cost
nothing.

The workload keeps a lookup waiting for every slice in about 94% of the
measured cycles, and 97% of its lookups hit. In the other cycles all sixteen
tags of the slice's two ports are waiting, behind misses or handles. Retiring
one cycle after the response instead of eight raises the figure to 3,764, so
with 56 tracker entries the handles start to limit it. Range invalidations
limit it more, because each walk takes 256 slots of every slice. With 20% of
the background invalidations covering a range (``+range_pct=20``), the
figure falls to 2,956, so the workload invalidates single pages only.

An invalidation with nothing to wait for takes 21 cycles from the edge that
accepts its request to the edge that passes its completion when it covers one
page, and 276 cycles when it covers a range, because every slice then probes
all 256 sets. Every range size takes the same walk.

Checking the checks
-------------------

Each fault below was planted in a copy of the RTL, and the bench was run
against it. A run that reports an error counts as a catch.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault planted
     - Runs that fail
   * - A stale fill's write pass sets the valid bit
     - ``directed_fill``
   * - A probe never marks a miss entry stale
     - ``stress``, ``directed_fill``, ``directed_storm``
   * - The tracker writes an empty drain vector at the compare
     - ``stress``, ``directed_retire``, ``directed_link``,
       ``directed_context``
   * - Bit 0 of every response word is inverted
     - all twelve
   * - ``STATUS.UNKNOWN_RETIREMENT`` is never set
     - ``core_reset``, ``registers``, ``directed_retire``
   * - The top's P2 fault for a flushing context is removed
     - none
   * - The slice's input-stage fault for a flushed context is removed
     - none

The last two survive because the bench cannot see the cycle in which a
register write takes effect in the core domain, only the span of its AHB
transfer. A lookup that passes either point during that span may legally
get a translation or a fault.

The slice's input stage has a second reason. In ``directed_input_flush``,
lookups of the flushed context wait in slice 0's input queue when the flush
arrives, in six of the seven rounds (counted by a monitor bound into the
slice for this purpose, which is not part of the bench). Each of them enters
S1 after the flush's first probe and before its acknowledge, where the slice
faults it for the active flush anyway, so ``directed_input_flush`` still
passes with this fault planted. The queue's mark decides an outcome only for
a lookup that stays queued through the whole walk of 256 probes, and no mix
of fills and replays holds the head of the queue that long, because a probe
takes every other cycle.

Two more faults were planted for the checks of the slice runs, and only
those runs were repeated with them. With a slice that keeps one miss entry
more in reserve than it needs, ``directed_hits`` fails its hit-rate check
with 12 to 15 misses held (667, 501, 334 and 0 lookups per 1,000 cycles).
With a flush that probes the wrong context, ``directed_input_flush`` fails
because a new PASID in the flushed context gets the old translations.
The faults below were planted together in one copy of the RTL, the queue
limit at 31 and then at 30, and only the four runs of the review of the
later changes were run against it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault planted
     - Runs that fail
   * - ``TRACKER_ENTRIES`` is 48
     - ``long_retire`` (48 lookups per 1,000 cycles against 55.6)
   * - A one-page invalidation of every context walks every set
     - ``directed_all_contexts`` (276 cycles, and the completion-time rule:
       239 cycles late)
   * - The tracker reads no queue entry while a flush waits for accesses of
       its context
     - ``directed_bound`` (693 cycles after the bound)
   * - The invalidation queue refuses a request when it holds 31
     - none: the 32nd request waits in the parser's output register, so the
       translation completion behind it still transfers
   * - The invalidation queue refuses a request when it holds 30
     - ``directed_flush_queue`` (the translation completion waits behind the
       32nd request, and the flush never finishes)

Mutation check
~~~~~~~~~~~~~~

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic, and a mutant counts as caught when a run fails. The
first draw on ``atc_top`` left fourteen survivors. The ten below now have a
check that follows from the interface specification, and each catch was
confirmed by planting the same change in a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 47 20 25

   * - Draw
     - Change
     - Run that fails
     - Check
   * - 3
     - Slice 3's fill takes way 1 for invalid while it is valid
     - ``directed_fill``
     - Replacement
   * - 13
     - ``hreadyout`` resets low
     - all twelve
     - AHB-Lite idle
   * - 18
     - Slice 3 walks from the page's set to set 255 for a one-page
       invalidation
     - ``directed_link``
     - Invalidation time (271 cycles)
   * - 19
     - Slice 0 reads pseudo-LRU bit *b1* inverted
     - ``directed_fill``
     - Replacement
   * - 26
     - The tracker's 32-input lowest-first picker loses ITags 27 and 28 at
       one node, so ITags 27 and 29 are granted together
     - ``directed_retire``
     - Invalidation completion
   * - 27
     - PASID bit 19 of context 8 reads 0 in the copy used for translation
       requests and invalidation matching
     - ``registers``
     - Translation request
   * - 91
     - Slice 2 writes the valid and pseudo-LRU bits of set 0xC9 whenever it
       writes any set
     - ``directed_fill``
     - Replacement
   * - 93
     - Slice 3 never writes the pseudo-LRU bits of set 0xE3
     - ``directed_fill``
     - Replacement
   * - 102
     - Slice 1 drops the kept permissions whenever its fill waits between
       the passes
     - ``directed_fill``
     - Translation (a later write faults)
   * - 109
     - Slice 3 does not reset the valid bits of set 0xE0
     - ``core_reset``
     - A cached page must miss after a reset

With these checks a sign-off run of ``atc_top`` caught 28 of the 30 mutants
over all modules (26 needed) and 18 of the 20 in control logic (14 needed).
With the five invalidation runs added, ``signoff run signoff/atc_top.toml
--only mutants`` at commit 766ff2a gives the same figures and the same four
survivors.

Mutant 26 does not depend on ``TRACKER_ENTRIES``, because the picker chooses
among the 32 ITags whose drain vectors are empty. It needs two ITags on
either side of the lost node to become ready in one cycle.

Four survivors cannot be reached from the ports, and no test is written for
them:

* 11: slice 1's miss entry 3 loads its context, page and write flag at the
  falling edge of its allocation cycle, with the values that the next rising
  edge would load. Nothing reads the fields of a free entry, so only static
  timing of that gated clock can find it.
* 21: slice 1 compares its output-queue count with bit 2 cleared. Admission
  keeps the count between 0 and 8, and for those values the comparison with
  8 gives the same result.
* 92: slice 1 does not reset the pseudo-LRU bits of set 0x40. A victim is
  chosen only in a set whose four ways are valid, and after a reset that
  takes a fill of every way, which writes all three bits before they are
  read.
* 104: slice 1 takes its translation request as sent while the request
  formatter cannot accept it. The request stays in the miss table's output
  register and leaves later, so a transaction layer that answers only the
  requests it received sees no change. Only a completion naming that entry
  before its request has left would show it, and the bench sends no such
  completion, because the RTL accepts one for a request that already waits
  in the formatter. The interface specification should state from which
  point a request counts as outstanding before a test can cover this case.

The slice's own configuration runs this bench with ``dut.u_slice0`` as its
instance, and every copy of the slice carries the mutant. Its first draw
caught 24 of 30 mutants over all modules and 15 of 20 in control logic.
``directed_hits`` and ``directed_input_flush`` catch the five below. Each
catch is the mutation check's own run of the mutant. None of them was
planted by hand.
Tracker draw
~~~~~~~~~~~~

The draw on ``atc_tracker`` caught 22 of 30 over all modules and 15 of 20 in
control logic before the invalidation runs. Most of its survivors made a log
entry match an invalidation that it should not, which only delays a
completion, and no check bounded that delay. With the completion-time rule
of the reference model and the five runs above, ``signoff run
signoff/atc_tracker.toml --only design,bench,coverage,mutants`` at commit
132737d passes all four checks and catches 28 of 30 over all modules (26
needed) and 16 of 20 in control logic (14 needed). ``signoff run
signoff/atc_top.toml --only design,bench`` passes at the same commit. The table lists the
earlier survivors that are now caught, with the first check that fails.

.. list-table::
   :header-rows: 1
   :widths: 8 47 20 25

   * - Draw
     - Change
     - Run that fails
     - Check
   * - 1
     - S3 takes read permission as given for every hit
     - ``directed_hits``
     - A read of a page with R = 0 must fault
   * - 18
     - Miss entry 10 cannot be merged into while its completion waits for
       the fill
     - ``directed_hits``
     - Merge (a second request)
   * - 23
     - The reset of set 0x40's pseudo-LRU bits acts in every cycle, so the
       set keeps 3'b000 except in the cycle of an update
     - ``directed_hits``
     - Replacement
   * - 29
     - Miss entry 10 frees itself in the first cycle of its replays
     - ``directed_hits``
     - Tag (a replay that misses again is never answered)
   * - 91
     - The slice acknowledges a flush while a miss entry of the context is
       left
     - ``directed_input_flush``
     - Flush (``FLUSH_BUSY`` falls while a miss of the context waits at the
       link)

With these checks the mutation check of ``atc_slice`` caught 28 of the 30
mutants over all modules and 16 of the 20 in control logic (``signoff run
signoff/atc_slice.toml`` with that check, on the bench of commit 514ab6d).
Mutants 18 and 29 name entry 10, so both checks go through every entry.
Held misses take the lower entries, and each round moves to the next.

Two survivors over all modules remain, and no test is written for them:

* 12: the reset of set 0x45's pseudo-LRU bits writes set 0x41 instead. Set
  0x45 then keeps whatever bits it held, and, as for mutant 92 of the top's
  draw, all three are written before a victim is chosen.
* 19: miss entry 2, when a flush reaches it while it fills, passes through
  the request state for one cycle before it answers with faults. Its stale
  mark is set as well, and a flushed entry neither merges nor sends a
  request, so its lookups fault one cycle later. No rule bounds that delay.

Four survivors in control logic remain. Mutant 94 moves the round-robin
pointer of translation requests while the request register is held, which
changes only which waiting entry sends next. Mutant 106 drops the reset of
one set's pseudo-LRU bits, as mutant 12 does. Mutants 104 and 110 change
when a fill's write pass waits for a probe of its set, 104 less often and
110 more often. Every probe after an invalidation's first one finds the
entries of that invalidation already marked stale, so no case was found in
which the changed wait alters an outcome, and no test is written for them.
   * - 2
     - Log entry 27 matches every context
     - ``directed_drain``
     - Invalidations that cover no held access must not wait for one
   * - 9
     - The tracker takes slice 1's acknowledge as always given
     - ``directed_drain``
     - Invalidation completion (accesses of the old page still unretired)
   * - 13
     - Log entry 21 is written in every cycle, so it stays valid with
       context 0 and page 0
     - ``directed_all_contexts``, ``directed_drain``
     - A walk of every context never completes
   * - 15
     - Invalidations of every context compare one context only
     - ``directed_all_contexts``
     - Invalidation completion
   * - 16
     - Log entry 13 loses context bit 3 of an allocation from slice 3
     - ``directed_drain``
     - Invalidation completion (context 31)
   * - 24
     - Log entry 11 matches every page of its context
     - ``directed_drain``
     - Invalidation completion
   * - 94
     - The requester ID of ITag 1 is written while the queue's head is not
       taken, and not when it is
     - ``directed_drain``
     - Invalidation completion (requester ID)

In an earlier draw, at commit d06a476, mutant 2 also failed the
completion-time rule, with a completion 28 cycles late behind a hit that
retired late. At commit 34fc98f mutant 16 was caught in one of two draws,
because handle 13 could stay parked in an idle lane's queue. The access-log
run now turns those handles over, and holds handle 13 from slice 3.

Six survivors remain:

* 18 (over all modules): one log entry inverts its compare for an allocation
  from slice 3 in the compare cycle itself. It shows only when that handle
  is allocated by slice 3 in exactly the cycle of some invalidation's
  compare and retires late, and ``directed_drain`` does not hit that cycle
  for this entry.
* 23 (over all modules) and 100 (control): a flush keeps the tracker's
  preference for flushes. The order changes only when a flush and a queued
  request become ready in the same cycle right after another flush. The
  bench cannot place a ``CONTEXT`` write's effect in the core domain to the
  cycle, so it cannot create that tie on purpose, and the interface
  specification leaves the order of such a tie free.
* 93 and 107 (control): the registers after the done pulse of a flush and
  the broadcast valid lose their reset. Both take their reset values one
  cycle into a core reset, while the slices, which reset a cycle earlier,
  ignore any broadcast, so nothing changes at the pins.
* 105 (control): the compare no longer requires a broadcast in progress.
  The four acknowledges only follow a broadcast and are consumed by its
  compare, so they are never all present while the tracker is idle.

Coverage
~~~~~~~~

The runs reach 98.5% of the RTL's lines and 98.0% of its branches, against a
limit of 90% for each (the coverage check of ``signoff run
signoff/atc_top.toml`` on the bench of commit 514ab6d). The points that they
miss are listed below. A flush that reaches a miss entry between the passes
of its fill is no longer among them, because ``directed_input_flush`` sweeps
its completion past the flush.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place
     - Reason
   * - ``atc_ahb_slave``, core domain leaving in the data phase or the
       handshake
     - Needs a core reset whose synchronized edge lands in one particular
       ``hclk`` cycle of a register transfer. It can be reached by sweeping
       the reset's offset, which no run does yet.
   * - ``atc_ahb_slave``, handshake entered with the acknowledge still high
     - Needs a transfer that starts before the previous one's acknowledge has
       fallen, which the bench's master, with an idle cycle between single
       transfers, does not issue.
   * - ``atc_event_counter``, carries into bytes 2 and 3
     - Needs 65,536 events of one counter.
   * - Default arms of the state decodes in ``atc_slice_fill``,
       ``atc_slice_invalidate`` and ``atc_slice_miss_table``
     - No input leads to an unused state code.
   * - ``atc_tl_parse``, invalidation held because the tracker's queue
       refuses it
     - Not reached. The queue holds 32 requests, and no more than 32 can be
       outstanding.

Limits of the bench
-------------------

The bench checks the choice of victim way only in ``directed_fill``, where
it starts from empty sets after a reset. It does not check the merge policy
beyond its effect on requests, or the order of responses, because the
specification leaves them free. The fault rule allows a fault for 4 cycles
before a lookup's acceptance around any register write that touches its PASID, so a
fault that comes a little early there is not caught. The first cycle after a
core reset is taken as the first cycle with ``lk_req_ready`` high.

The completion-time rule is only as tight as the time alone that the model
gives a request. It allows 16 cycles for each request's slice acknowledges
and 520 cycles for any walk ahead, so in the random runs a completion that
waits a few cycles for an access it does not cover passes. The model also
stops judging completion times while a flush is busy, while 44 or more
accesses are unretired (a lane may then wait for a free handle, and a slice's
acknowledge with it), and until every request received meanwhile has
completed. The runs that hold an over-matched access for hundreds of cycles,
in ``directed_drain``, are the ones that find such faults.

B stepping bench
----------------

The B stepping is checked by the same bench with a patch, ``eco/tb.patch``,
which make applies to a copy in ``build/eco/tb`` (the ``tb/`` files stay as
the A stepping signed them off). The patch makes five changes to the
reference model and the ``registers`` and ``directed_hits`` runs, and adds
three runs and the plusarg ``+max_errors=N``, the number of errors printed
(20 when absent).

* ``ID`` reads 0x4154_4302 and ``STATUS`` and ``IRQ_MASK`` have bit 4.
* Every invalidation request that the model finds without a context sets
  ``STATUS.NO_CONTEXT_INVALIDATION`` in the expected status. Where a
  ``CONTEXT`` write of the PASID falls within 4 cycles of the request, the
  bit is left open, and ``STATUS`` is compared in its other bits only. The
  bit is also left open for the PASID of a flushing context with no live
  access left, because that flush may already have ended in the block, and
  the bench sees the end only when it next polls ``FLUSH_BUSY``.
* A write fault for want of W is allowed only from a grant of the page sent
  no earlier than 32 cycles before the write was accepted. A grant sent that
  early may still be filling when the write reaches its slice, and any older
  read-only grant must have made the write fetch again.
* The ``registers`` run adds an invalidation without a context to its status
  events, so that every ``STATUS`` bit is set before the mask is walked.
* In ``directed_hits``, a write to a way without W has no latency bound,
  because it fetches the translation again before it faults.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - ``directed_write``
     - In each slice, a page is cached read-only by a read, and then written:
       once after the host has made it writable, where the write must get
       the translation after exactly one request with ``no_write`` = 0 and a
       second write and a read must hit; and once where the host keeps it
       read-only, where the write must fault after exactly one such request,
       with no further request in 200 cycles, reads must still hit and a
       second write must send exactly one more. Then a write whose request
       fails, two writes and a read of one read-only page in the same cycle,
       a held write request released 1 to 12 cycles after an invalidation
       that remaps the page (the write gets the new translation or a fault,
       never the old one), and a write 0 to 10 cycles after such an
       invalidation, which must get the new translation. In each slice, a
       write whose request waits in the slice behind a full request buffer
       while an invalidation of the page passes must get the translation
       after one request, and a second write must hit. A write whose page
       the host keeps read-only, with an invalidation between its request
       and its completion, must fault after exactly two requests. Last, the
       upgrade's completion brings another ``ppn`` with R = 0 and W = 1, and
       a read before the invalidation must get that ``ppn`` without a fault
   * - ``directed_write_refill_race``
     - A read and a write of one page miss in a set with three ways taken.
       Retirements are held until the slice's responses stop, and a spare
       miss takes the one output place kept for replays. Then the write's
       completion (W = 1) fills a way, four fills evict it, and the read's
       completion (W = 0) fills the page read-only. Once retirements resume,
       the write must be answered with a fault and the read with the
       translation
   * - ``directed_no_context``
     - ``IRQ_MASK[4]`` alone, an invalidation without a context with the mask
       set and clear (``irq`` is checked two cycles after the completion),
       the bit cleared by software, requests that must leave it clear (a
       valid context, a global request, a request without a PASID, and the
       PASID of a context whose flush is busy), the same PASID once the flush
       has finished, a core reset that clears the bit and the mask and the
       bit set again after it, and a fabric reset that leaves both

You run the B bench with ``make bench-b``, which copies ``rtl/``, ``tb/``
and ``sim/`` to ``build/eco``, applies ``eco/slice.rtl.patch``,
``eco/top.rtl.patch`` and ``eco/tb.patch`` with ``patch -p1``, and runs the
patched ``tb/bench.mk`` there, all seventeen runs. ``make bench-b-on-a``
applies only the testbench patch, in ``build/eco/a``, and runs the B bench
on the A RTL, where it must fail. The design descriptions
``designs/atc_slice_b.json`` and ``designs/atc_top_b.json`` name the patched
copies. A design description allows twelve runs, so the B descriptions list the
three B runs after other runs of the same simulation, in the comma-separated
form of ``+test``.
