Tracker size
============

The tracker's log size bounds the accesses in flight. Each size was run through
the testbench's sustained workload (``+test=workload``, Verilator) and
synthesized with the project's synthesis script at the slow corner, from
commit 9a100a1 with only the parameter changed.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Tracker cells
     - ``lookups_per_kcycle``
     - Meets 3,600
   * - 48
     - 14,829
     - 3,194
     - no
   * - 52
     - 15,788
     - 3,447
     - no
   * - 56
     - 16,773
     - 3,620
     - yes
   * - 60
     - 17,784
     - 3,734
     - yes
   * - 64
     - 18,643
     - 3,742
     - yes

Every level came out above its estimate, so the smallest size that meets the
sustained rate is the one nearest 109,000 cells, and the parameter is 56. Its
margin is 20 lookups per 1,000 cycles. A change that costs the workload more
than that calls for 60.
