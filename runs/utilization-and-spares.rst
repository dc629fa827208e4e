Final utilization and spare share
=================================

Run: ``make handoff``, then the floorplan check's measures on each final
layout without its fill cells. Utilization is the standard-cell area, taps
included, over the core area outside the macros. The targets are 53% for the
slice and 48% for the tracker, and every level keeps at least 3% of its cell
area in spare cells.

The floorplans sized the core from the synthesized area, with scan flops and
spares counted and 7% added for taps, port buffers and repair. That margin
held up to detailed placement (53.5% and 48.2%), but the clock tree, its memory
buffers and hold repair added another 6% of cells, and the final layouts read
56.6% and 51.2%. The floorplans now add 14% for everything after synthesis.
The slice core grew from 150.3 to 156.0 um, and the tracker's from 64.8 to
66.5 um.

The spare clusters were counted from the cell area before placement, with 20%
(35% at the top) of room for the buffers that repair adds later. At the top,
hold repair alone added about half the cell area again after the spares were
placed, so their share fell to 2.6%. The room is now 25% in the partitions and
60% at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization before (%)
     - Utilization after (%)
     - Spares before (%)
     - Spares after (%)
     - Spare clusters after
   * - Slice
     - 56.62
     - 52.53
     - 3.14
     - 3.30
     - 79
   * - Tracker
     - 51.22
     - 48.16
     - 3.12
     - 3.22
     - 57
   * - Top
     - 43.33 (spine and channels)
     - 43.09 (spine and channels)
     - 2.63
     - 3.20
     - 123

The wider slices make the top's outline 429.4 by 203.0 um, a ratio of 2.11
against 2.06 before, and the channel between stacked slices stays at 8.64 um.
The slice lost 700 hold buffers when each memory clock pin got a leaf buffer of
its own (see the record on the top's clock skew), which left it half a point
under its target. ``make -f tools/checks.mk targets`` passes the outline, the
channels, utilization, spare share and spare reach of every level. Its drop
shares read the full sign-off reports, which were not run.
