Top power grid above M6
=======================

Runs: ``signoff run signoff/atc_top.toml --only power,ir`` with its own
``--out`` folder on each routed top below, the partitions at their own
workload power (223 mW for the whole block at the typical corner). The first
row is the full sign-off of the layouts of commit 8df5567. The second is the
same routed top with only M8, M9, their vias and the pads rebuilt by
``flow/regrid.tcl``. The others are full top runs of the flow.

The old grid had 1.6 um M8 and M9 straps every 43.2 um a net and one feed
point a bump on an M9 strap, 12 um away from the nearest M8 crossing. Each net
covered 3.7% of each layer, a sheet of about 10.8 ohm a square, and the best
cell of the top read 33 mV low. The derivation of the new grid is in the plan's
power section: 1.6 um straps every 2.7 um on M8 and M9, VDD and VSS
alternating, a via array at every crossing of one net, 43 landing pads a rail
of seven M9 fingers each on a 21.6 um checkerboard, and a feed point on every
finger.

With the upper grid fixed, the worst cells moved below M7. They all sat at
the east end of the rows in the spine's west column, where the rows end at the
tracker's halo 9.3 um past the last M5 strap and the tree builder had put the
clock root and other strong clock buffers:

.. code-block:: text

   fail drop/VDD: 1.9106 % (at most 1.4), 13.4 mV at clock_root (183.816, 123.93)
   fail drop/VSS: 1.87 % (at most 1.4), 13.1 mV at clock_root (183.816, 123.66)

M5 straps every 5.4 um cured the row ends but took so many of the spine's
vertical tracks that global routing left -52.7 ps of setup after repair, and
the route stage stopped at its floor. The power grid stage now places M5
straps every 8.64 um at the offset that ends every row beside a partition
within 3.4 um of a strap (``M5 straps every 8.64 um from 6.11 um: rows run at
most 3.38 um past a strap in 4 columns between partitions``), and the clock
tree stage centres each ``BUFx24`` clock buffer on an M5 strap.

.. code-block:: text

   pass drop/VDD: 0.60557 % (at most 1.4), 4.24 mV at clkbuf_0__08004_ (259.794, 28.35)
   pass drop/VSS: 0.67457 % (at most 1.4), 4.72 mV at g_port[2].u_port.u_buffer.head_data[16]$_DFF_P_ (197.397, 12.96)

.. list-table::
   :header-rows: 1

   * - Top layout
     - Grid
     - VDD (%)
     - VSS (%)
     - Worst cell
   * - Commit 8df5567
     - 1.6 um M8, M9 every 43.2 um, one point a bump
     - 9.67
     - 10.56
     - 73.9 mV, clock buffer in the south channel
   * - Same placement and routing
     - new M8, M9 and pads
     - 1.34
     - 1.52
     - 10.7 mV, row end at the tracker
   * - Rebuilt
     - and M6 every 5.4 um
     - 1.91
     - 1.87
     - 13.4 mV, clock root at a row end
   * - Rebuilt with the new clock tree stage
     - same
     - 1.81
     - 1.74
     - 12.6 mV, clock root at a row end
   * - Rebuilt
     - and M5 every 5.4 um
     - not run
     - not run
     - stopped at global routing, -52.7 ps
   * - Commit 6208db1
     - and M5 every 8.64 um placed by the partitions, ``BUFx24`` on straps
     - 0.61
     - 0.67
     - 4.7 mV

The partitions' supply pins and M7 straps did not move, so the partitions were
not rerun. The final full sign-off of the top (commit 5f9909b's layout, after
the scan enable repair) read 0.58% on VDD and 0.70% on VSS, and with the
partitions' 0.45% and 0.41% the worst total per rail is 1.15% against 2%. Static drop only: no
dynamic or current density analysis was run, and the bumps are ideal
supplies, with no package or bump resistance.

The grid stage's own checks were each seen to fail on a bad input: a bump
slot of 21.7 um (``bump site VDD at 42.06 um lies on no M9 strap of its
net``), 1.8 um straps (``the via arrays are sized for 1.6 um M8 and M9
straps, not 1.8 um``) and a site placed at the core's edge by hand (``bump
pad VDD at 4.16, 52.16 um leaves the core``). ``flow/bump_sources.py
--check`` failed on the configuration before its feed points were copied in
(``signoff/atc_top.toml differs``).

