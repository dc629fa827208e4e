B stepping testbench and RTL
============================

The B stepping's RTL is the A RTL with two patches, ``eco/slice.rtl.patch``
and ``eco/top.rtl.patch``. In the slice, a write lookup that hits a way with
W = 0 is taken out of ``answer`` and into ``s3_miss``, which is one new term
(``upgrade``) in S3. At the top, ``atc_regs`` gains two flops for bit 4 of
``STATUS`` and ``IRQ_MASK``, set by ``iq_valid & iq_ready & iq_none`` of the
completion parser, and ``ID`` reads 0x4154_4302.

Runs: ``make bench-b``, ``make bench`` and ``make bench-b-on-a`` at commit
dfac920, which holds the review's runs and both RTL patches. The three
chained entries of the B design descriptions were also run by hand on the
patched copy, and each ended in ``BENCH PASS``.

.. list-table:: Bench results
   :header-rows: 1
   :widths: 34 22 44

   * - Bench and RTL
     - Result
     - Note
   * - B bench on the B RTL (``make bench-b``)
     - 15 of 15 passed
     - Every A run, ``directed_write``, ``directed_no_context`` and
       ``directed_write_refill_race``
   * - A bench on the A RTL (``make bench``)
     - 12 of 12 passed
     - The ``tb/`` and ``rtl/`` files are unchanged
   * - B bench on the A RTL (``make bench-b-on-a``)
     - 15 of 15 failed
     - As it must, listed below

Fixes to the testbench patch
----------------------------

The first ``make bench-b`` failed ``stress`` only, at its final status
read::

   ERROR cycle 7960: STATUS (00000008) reads 00000014, expected 00000004 (open bits 00000000)

The run flushes context 1 under background invalidations. Once the flush
has ended in the block, the context's PASID matches no context, and an
invalidation of it sets ``NO_CONTEXT_INVALIDATION``, as the specification
says. The model still counted the context as flushing until its next poll of
``FLUSH_BUSY``, so it expected the bit clear. The bench was wrong against
the specification. The model now leaves the bit open for the PASID of a
flushing context with no live access left, because only such a flush can
have ended unseen. The ``directed_no_context`` step that holds an access
during the flush still expects the bit clear.

The first version of ``directed_write_refill_race`` failed on the B RTL::

   ERROR cycle 1088: refill race: the write got ppn 0000000100000, expected a fault from the read-only refill

The write had replayed right after its own fill. The slice stops accepting
lookups with one output place left for replays, so holding retirements
never took the last place. The run now releases a spare miss first, whose
replay takes that place, and the write's replay then waits across the
evicting fills and the read's fill. The trace of the passing run shows the
write's completion (W = 1) at cycle 708, the four evicting fills from 728 to
758, the read's completion (W = 0) at 828 and the write's fault response at
998. That failure also shows that the run's check does fail when the race
is not reached.

On the A RTL, the upgrade step of ``directed_write`` dereferenced a missing
held completion, because the A stepping faults the write and sends no
request. The step now skips the completion's rewrite when none was held.

The B RTL on the A and B benches
--------------------------------

.. list-table:: B bench on the A RTL
   :header-rows: 1
   :widths: 26 10 64

   * - Run
     - Errors
     - What failed
   * - ``directed_write``
     - 100
     - Every step. The A RTL faults a write to a read-only entry at once and
       sends no request. The new steps give 20 (request held in the slice),
       8 (two requests expected) and 4 (another ``ppn``) of them
   * - ``directed_no_context``
     - 15
     - ``IRQ_MASK[4]``, ``STATUS[4]`` and ``irq`` in every step that expects
       the bit or the mask set
   * - ``stress``
     - 409
     - ``ID``, and 408 write faults from read-only pages granted long before
       the write
   * - ``registers``
     - 13
     - ``ID``, ``IRQ_MASK`` bit 4 and its ``irq``, and every ``STATUS`` read
       after the invalidation without a context
   * - ``core_reset``
     - 5
     - ``ID``, and ``STATUS`` after resets where the invalidation offered
       through the release has no context
   * - ``directed_link``, ``fabric_reset``
     - 2
     - ``ID``, and ``STATUS`` of an invalidation without a context or the
       ``ID`` read right after the reset
   * - ``directed_write_refill_race``
     - 1
     - ``ID`` only
   * - the other seven
     - 1
     - ``ID`` only

``directed_write_refill_race`` fails on the A RTL for ``ID`` alone. Its
write is an ordinary write miss, which both steppings handle alike, so the
A stepping gives the same fault. The run checks the specification's outcome
and not the B logic.

The B runs on the B RTL show these counts, among others:

* a write whose request waited in its slice during an invalidation: one
  request and a cached fill in every slice (the request left after the
  invalidation's completion);
* a write kept read-only with an invalidation between its request and its
  fill: two requests, both for write, and a fault, in every slice;
* the upgrade answered with another ``ppn``, R = 0 and W = 1: the write and
  a following read both got the new ``ppn`` without a fault, and a read after
  the invalidation faulted.

Gate counts
-----------

Run: ``make eco-count`` at commit dfac920. It synthesizes the slice and
the top of both steppings with the project's synthesis rule (A in
``build/``, B in ``build/eco``) and counts, with ``eco/netlist_cones.py``,
the combinational cells in the input cones of the registers that the change
reaches. A B cell counts as new when the A cones have no cell of the same
function with the same inputs, traced back to registers and ports.

.. list-table:: Whole levels
   :header-rows: 1

   * - Level
     - A cells
     - B cells
     - A registers
     - B registers
   * - ``atc_slice``
     - 22,656
     - 22,700
     - 6,038
     - 6,038
   * - ``atc_top``
     - 27,548
     - 27,648
     - 7,185
     - 7,187

.. list-table:: Cones of the changed registers
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Registers
     - A cone
     - B cone
     - New in B
     - Note
   * - Slice, ``s4_answer``, ``s4_miss``, ``s4_fault``, ``s4_rearm``
     - 31
     - 33
     - 16
     - The decision logic was rebuilt around the new term
   * - Top, the two new flops beyond the other ``STATUS`` and
       ``IRQ_MASK`` flops (both cones from the B netlist)
     - 103
     - 108
     - 5
     - Set, clear, load and reset of bit 4
   * - Top, ``irq``
     - 14
     - 4
     - 3
     - Restructured
   * - Top, read-back bits 0, 1 and 4
     - 96
     - 101
     - 52
     - Shared read multiplexer
   * - Top, read-back bits 2, 3 and 5 (unchanged)
     - 94
     - 98
     - 49
     - Same noise as the line above

The slice change is within 30 gates on this count, with 16 new cells. The
whole-level differences (44 cells in the slice, 100 in the top) are mostly
resynthesis of unchanged logic, so they are not the change's size.

The top's count is not settled. The new flops take 2 spare flops and 5
cells, and the ``irq`` term 3. The read-back bits cannot be separated from
resynthesis of the shared read multiplexer, because the unchanged bits 2,
3 and 5 show 49 new cells as well. Their cone growth (5 cells for three
bits, against 4 for the unchanged bits) suggests a few gates, which would
put the top at roughly 2 flops and 10 to 15 cells, but that has not been
measured. The count that decides the 30-gate limit is the metal-only ECO
on the routed database, which is not part of these runs. Spare buffers on
the wire from the parser to ``atc_regs`` are not counted here either.

What was not run
----------------

Sign-off, coverage and mutants were not run on the B descriptions. Nothing
here is an equivalence proof of the B netlist against the B RTL or a timing
run of the B decision path. The bench's model still treats U as part of the
OR of all live grants of a page (``permitted()``), whereas the specification
now says that U follows the completion that fills last. This matters only
when two grants of one page differ in U, which the host model produces only
across a remap, and it was left as it is.

On the chained A bench
----------------------

After the A bench gained ``+then`` and the runs ``directed_input_flush`` and
``directed_hits``, ``eco/tb.patch`` was written again on top of it, with one
further change. On the B RTL, ``directed_hits`` first failed on every write
to a way without W::

   ERROR cycle 10816: port 3 page deba82800a030 hit took 32 cycles, more than 9

Such a write fetches the translation again before it faults, as the B
stepping specifies, so the patch drops the latency bound for those writes
only. Then ``make bench-b`` passed 17 of 17 runs (14.9 s of simulation in
all), and ``make bench-b-on-a`` failed 17 of 17, each at least on ``ID``
(``reads 41544301, expected 41544302``), and ``directed_hits`` also on the
write fault. The light sign-off of both B descriptions, whose twelve runs
chain the five extra runs behind others, passed its bench group (see the B
stepping ECO record).
