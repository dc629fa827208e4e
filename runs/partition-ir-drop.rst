Partition IR drop
=================

Runs: ``signoff run signoff/atc_slice.toml --only power,ir`` and the same for
the tracker, on the final layouts of ``make handoff``. The static drop of a
partition must stay within 0.6% of the 0.7 V supply, its share of the 2% per
rail. The supply enters a partition only through its M6 pin segments under
the top's M7 straps, so VDD and VSS each arrive in columns 10.8 um apart.

The first full sign-off failed on both partitions, worst at a memory:

.. code-block:: text

   fail drop/VDD: 1.8964 % (at most 0.6), 13.3 mV at u_park.u_park.u_mem (136.723, 48.48)
   fail drop/VSS: 1.2901 % (at most 0.6), 9.03 mV at u_park.u_park.u_mem (136.723, 48.48)
   fail drop/VDD: 1.5873 % (at most 0.6), 11.1 mV at u_queue.u_queue_high.u_mem (22.34, 97.104)
   fail drop/VSS: 2.3899 % (at most 0.6), 16.7 mV at u_queue.u_queue_high.u_mem (22.34, 97.104)

The analysis charges each memory with its Liberty power plus the figure of the
specification, which gives the park memory 7.0 mW on 8.4 by 28 um and each
tracker queue memory 3.8 mW on 6.1 by 11.2 um. That is five to ten times the
power density of the ways. Three things in the grid stood between that current
and the pins:

* The memories' M4 pins reached the core's M5 straps only, 5.4 um apart. The
  park memory met exactly one strap of each net, so all of its current came
  down that strap and through one via per pin row.
* The M6 straps (0.288 um every 5.4 um) carried the current sideways from the
  pin columns. The park memory sits midway between two VDD columns, so the
  current ran about 5 um along M6 from either side.
* With the memories strapped, the worst point moved to the short rows beside
  the park memory, which end in its clock buffers. Their rails reached an M5
  strap from one side only, over up to 5.4 um of M2 rail.

The fix is in the power grid alone. Each memory gets its own M5 straps (every
1.08 um in the slice, 0.54 um in the tracker) joined to its M4 pins and to the
M6 straps. The core's M5 straps go to a 2.7 um pitch, and a partition's M6
straps to 0.416 um every 2.16 um. The pins stay where the top's straps cross
the M6 straps, as before, and only become more numerous.

Each step was judged first with the sign-off's own analysis script on the
previous routed layout, with the grid rebuilt and the old activity:

.. list-table::
   :header-rows: 1

   * - Grid
     - Slice VDD (%)
     - Slice VSS (%)
     - Tracker VDD (%)
     - Tracker VSS (%)
   * - As built
     - 1.90
     - 1.29
     - 1.59
     - 2.39
   * - Memory M5 straps at 1.08 um
     - 0.93
     - 0.59
     -
     -
   * - M6 at 0.416 um every 2.7 um, without memory straps
     - 1.05
     - 0.89
     -
     -
   * - Both
     - 0.50
     - 0.43
     - 0.35
     - 0.55
   * - Both, on the resized floorplans
     - 0.72
     - 0.72
     - 0.31
     - 0.55
   * - Final: core M5 at 2.7 um, M6 every 2.16 um
     - 0.39
     - 0.45
     - 0.26
     - 0.41

The resized slice placed the park memory where the short rows beside it ended
far from an M5 strap, which the denser core straps cured. Sign-off on the final
layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Before (%)
     - After (%)
     - Worst point after
   * - Slice
     - VDD
     - 1.8964
     - 0.3654
     - ``clkbuf_leaf_199_clock_root_out``
   * - Slice
     - VSS
     - 1.2901
     - 0.4479
     - ``u_park.u_park.u_mem``
   * - Tracker
     - VDD
     - 1.5873
     - 0.1946
     - ``memory_clock_1``
   * - Tracker
     - VSS
     - 2.3899
     - 0.4057
     - ``u_queue.u_queue_low.u_mem``

The straps cost the slice 37% of its M6 routing resources and 18% of its M5
resources. Global routing then used 22% of M5 and 38% of M6, and detailed
routing ended without violations. Sign-off's grid, macro, routing and DRC
checks pass on both final partitions, the deck on 36 of the slice's 160
windows and 36 of the tracker's 77. The top's own drop was not part of this
work.
