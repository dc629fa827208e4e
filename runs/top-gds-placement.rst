Top GDS: mirrored partitions
============================

Run: the first full ``signoff run signoff/atc_top.toml`` on the layouts of
commit ef695d4.

::

   fail gds/cells: 4 cells differ between the GDS and the database: u_slice2 (atc_slice) is not at its
        place in the GDS, u_slice3 (atc_slice) is not at its place in the GDS, only the GDS has a
        atc_slice at 263.952 105.840 um, only the GDS has a atc_slice at 263.952 2.160 um
   fail rule/ACTIVE.S.2A: 16394 of 'Min. horizontal spacing between ACTIVE layers ...'

The GDS merge reads the routed DEF with every cell empty and fills the cells
from their own layouts afterwards. An empty cell has no size, so the two east
slices, which are mirrored (MY), were placed with their origin at the DEF's
lower-left corner instead of at their right edge. Each landed 152.5 um to the
west, over its west neighbour and the tracker, and the deck found the
overlapping cells' front-end layers.

The merge now places every partition again from the DEF once its layout is
read, moving a flipped partition's origin by its width or height, and stops
if a partition stands where the DEF has none. That guard was seen to fail on
a copy of the script that shifts the DEF's placements by 1 um: it printed
``atc_slice at 269.136 105.840 is not a placement of the DEF`` and exited 1.

.. list-table::
   :header-rows: 1

   * - GDS
     - East slice u_slice2 in the GDS (um)
     - LVS
     - DRC
   * - Before (ef695d4)
     - 111.456 to 263.952
     - fail
     - fail, 48 of 50 items
   * - After (cff608b)
     - 263.952 to 416.448
     - pass
     - pass (layouts of 8df5567)
