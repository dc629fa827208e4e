Top static drop
===============

Run: ``signoff run signoff/atc_top.toml`` on the layouts of commit 8df5567,
with the partitions at their own workload power (223 mW for the whole block
at the typical corner) and the top fed at 50 bump sites a rail, one point on
an M9 strap every 43.2 um in each direction.

::

   fail drop/VDD: 9.669 % (at most 1.4), 67.7 mV at clkbuf_6_5__f_clock_root_out (246.564, 8.91)
   fail drop/VSS: 10.561 % (at most 1.4), 73.9 mV at clkbuf_6_1__f_clock_root_out (213.408, 10.8)

The cell pins of the top read from 0.6323 V to 0.6668 V on VDD, so even the
best-fed cell is 33 mV below the 0.7 V supply. The drop therefore sits
above the cells, between the bump points and M7, and not in the rails. The
M9 straps are 1.6 um wide on a 43.2 um pitch, and the sign-off takes M9 at
0.4 ohm a square, so about 0.25 ohm per um of strap. Each bump is modelled as
one point on a strap, which forces its whole current through the strap's
width right at the point, and the straps then carry it up to 21.6 um to the
nearest M8 crossing.

Not yet tried, in the order they are expected to matter: source points spread
over each bump's pad footprint, M8 and M9 straps several times wider under
the bumps, and a denser M8 and M9 mesh. The partitions' own drop (0.45% and
0.41%) is within their share, and their supply pins stay under the top's M7
straps.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD (%)
     - VSS (%)
     - Limit (%)
   * - Slice
     - 0.37
     - 0.45
     - 0.6
   * - Tracker
     - 0.19
     - 0.41
     - 0.6
   * - Top
     - 9.67
     - 10.56
     - 1.4
