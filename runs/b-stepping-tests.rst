B stepping testbench on the A RTL
=================================

Run: ``make bench-b-on-a`` at commit 6c760e6, which applies ``eco/tb.patch``
to a copy of ``tb/`` in ``build/eco/a`` and runs all fourteen runs of the
patched bench on the unchanged A RTL. The two B runs were repeated by hand
with ``+max_errors=200`` to see every error, and the two chained entries of
the B design descriptions (``+test=directed_link +then=directed_write`` and
``+test=directed_retire +then=directed_no_context``) were run once each.
The B RTL patches are still empty, so no run here is of B RTL, and
``make bench-b`` gave the same fourteen failures.

The B bench must fail on the A RTL, and it does, in every run. The A runs
fail there for the register differences only, and ``stress`` also for its
writes to read-only pages. The unpatched bench, ``make bench``, passed all
twelve runs on the A RTL in the same worktree.

.. list-table:: Runs of the B bench on the A RTL
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Errors
     - What failed
   * - ``directed_write``
     - 68
     - Every case of the run, as listed below
   * - ``directed_no_context``
     - 15
     - ``IRQ_MASK[4]``, ``STATUS[4]`` and ``irq`` in every step that
       expects the bit or the mask set
   * - ``stress``
     - 409
     - ``ID``, and 408 write faults that no rule allows, from read-only pages
       granted long before the write
   * - ``registers``
     - 13
     - ``ID`` three times, ``IRQ_MASK`` (0x2F for 0x3F), mask bit 4 and its
       ``irq``, and every ``STATUS`` read after the invalidation without a
       context
   * - ``core_reset``
     - 5
     - ``ID``, and ``STATUS`` after each reset, where the invalidation
       offered through the release has no context
   * - ``directed_link``
     - 2
     - ``ID``, and ``STATUS`` at the end (its invalidation of PASID F0F0F
       has no context)
   * - ``fabric_reset``
     - 2
     - ``ID`` only
   * - the other seven
     - 1
     - ``ID`` only

Failures of ``directed_write``
------------------------------

The A RTL answers every write to a read-only entry with a fault at once and
sends no request, so each case fails where it expects the request or the
translation::

   [115] write to a read-only page that the host then makes writable
   ERROR cycle 164: port 4 page 836f53da7ce10: expected a translation, got a fault
   ERROR cycle 164: write to a read-only page: pasid c4073 page 836f53da7ce10 sent 0 translation requests (0 for write), expected 1 (1)
   [414] write to a read-only page that the host keeps read-only
   ERROR cycle 667: write kept read-only: pasid c4073 page 2b82ce816b520 sent 0 translation requests (0 for write), expected 1 (1)
   ERROR cycle 689: port 4 pasid c4073 page 2b82ce816b520 write: fault that no rule allows
   ERROR cycle 889: second write kept read-only: pasid c4073 page 2b82ce816b520 sent 0 translation requests (0 for write), expected 2 (2)
   [2322] write to a read-only page whose request fails
   ERROR cycle 2375: failed write request: pasid 664ac page cb3ff04c2df30 sent 0 translation requests (0 for write), expected 1 (1)
   [2427] two writes and a read of one read-only page together
   ERROR cycle 2479: first of two writes: write of page bef4ccf167738 faulted
   ERROR cycle 2479: two writes and a read: 0 translation requests, 0 for write, expected 1 or 2 for write only
   [2653] write to a read-only page against an invalidation, completion 1 to 12 cycles behind it
   ERROR cycle 2895: only 0 of 1 translation requests arrived
   [6361] write to a read-only page 0 to 10 cycles after an invalidation that makes it writable
   ERROR cycle 6412: write 0 cycles behind an invalidation: write of page 7ac6b83e12f70 faulted

.. list-table:: Errors of ``directed_write`` on the A RTL, by message
   :header-rows: 1
   :widths: 80 20

   * - Message
     - Count
   * - expected a translation, got a fault
     - 17
   * - only 0 of 1 translation requests arrived (race with an invalidation)
     - 12
   * - sent 0 translation requests, in the four request counts of the
       writable and read-only cases
     - 16
   * - first or second of two writes faulted, and their request count
     - 12
   * - write to a read-only page faulted
     - 4
   * - write fault that no rule allows
     - 4
   * - failed write request sent no request
     - 1
   * - write 0 cycles behind an invalidation faulted
     - 1
   * - ``ID``
     - 1

In the sweep of writes behind an invalidation, only the write at 0 cycles
failed on the A RTL. From 1 cycle on, the probe had already cleared the
read-only entry, and the write was an ordinary miss, which both steppings
answer alike.

Failures of ``directed_no_context``
-----------------------------------

::

   ERROR cycle 156: IRQ_MASK with bit 4 alone (0000000c) reads 00000000, expected 00000010
   ERROR cycle 171: first invalidation without a context: irq is 0 two cycles after the completion, expected 1
   ERROR cycle 190: first invalidation without a context (00000008) reads 00000000, expected 00000010 (open bits 00000000)
   ERROR cycle 232: STATUS with the mask clear (00000008) reads 00000000, expected 00000010 (open bits 00000000)
   ERROR cycle 834: invalidation after the flush has finished: irq is 0 two cycles after the completion, expected 1
   ERROR cycle 926: invalidation without a context, mask clear (00000008) reads 00000000, expected 00000010 (open bits 00000000)
   ERROR cycle 1118: invalidation without a context after a core reset (00000008) reads 00000000, expected 00000010 (open bits 00000000)
   ERROR cycle 1154: STATUS after a fabric reset (00000008) reads 00000000, expected 00000010 (open bits 00000000)
   ERROR cycle 1174: IRQ_MASK after a fabric reset (0000000c) reads 00000000, expected 00000010

The steps that expect the bit clear (after the software clear, after a core
reset, and for a valid context, a global request, a request without a PASID
and a flushing context) passed on the A RTL, as they must, since the A
stepping reads 0 there.

What was not run
----------------

No run here is of B RTL, because the RTL patches are empty until the
specification's review. The B runs have therefore only been seen to fail,
never to pass, and a fault of the bench that shows only on a correct B
stepping is still possible. The 32-cycle window of the write fault rule was
chosen from the fill path, not measured.

Sign-off was run on the two B design descriptions from a scratch
configuration that differs from the A one only in its design file, because
the B sign-off configuration is not written yet. Its design check passed for
both, and its bench check on the top's description failed all twelve
entries, as it must on the A RTL. The chained entries ran under it as two
tests each::

   FAIL  bench        0 of 12 items passed, 70 s
   fail run/test=directed_retire,then=directed_no_context: BENCH FAIL: 16 errors in test directed_no_context
   fail run/test=directed_link,then=directed_write: BENCH FAIL: 70 errors in test directed_write

Coverage, mutants and the slice's bench check were not run on the B
descriptions.
