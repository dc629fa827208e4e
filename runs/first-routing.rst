First routing of every level
============================

Runs: ``make handoff`` at commit ef695d4 (slice, tracker, then the top on the
partitions' routed views), and ``signoff run`` of both partitions on those
layouts. Figures from the flow are its own extraction at SS and FF; the
partition sign-off figures are the command's.

The first top global route overflowed on 20,287 gcell edges. Only 5 um was
left on each side of the tracker in the spine, and every crossbar and response
wire to the east slices had to pass there. A taller tracker (aspect 1.6) and a
spine margin of 16 um brought the overflow to 1,448, and soft placement
blockages 5 um wide along the slices' pin edges and the channel mouths brought
it to 5.

The top's detailed route then left 4,764 violations at the slice pins on M6.
The slice abstract blocks all of M6 over the block, pins included, so the
router either shorted into the blockage or met the M7 straps. With the slice
pins moved to M4, every third track, the top routed with no violations. The
last 15 were spacing between the VDD and VSS straps on M8 and M9, cleared with
1.0 um spacing.

The slice first missed setup by 47.6 ps on its ``treq_page`` outputs, because
the four way SRAMs' clock pins loaded one leaf buffer (121 ps of slew on that
leaf). Each SRAM now gets a copy of its nearest register leaf buffer.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Global-route overflow
     - Router DRC
     - Cells (no fill or taps)
     - Utilization
   * - Slice
     - +16.9
     - +12.3
     - 1
     - 0
     - 29,430
     - 56.6%
   * - Tracker
     - +10.7
     - +10.2
     - 0
     - 0
     - 21,282
     - 51.2%
   * - Top
     - +15.6
     - +12.2
     - 5
     - 0
     - 57,629
     - 43.4% of spine and channels

A full sign-off of each partition then passed 25 (slice) and 24 (tracker)
checks, timing among them::

   atc_slice:   setup_slack_ns=0.019736 hold_slack_ns=0.011895 power_mw=48.281
   atc_tracker: setup_slack_ns=0.040805 hold_slack_ns=0.009893 power_mw=14.093
   FAIL  ir   drop/VDD: 1.8964 % (at most 0.6), 13.3 mV at u_park.u_park.u_mem
   FAIL  ir   drop/VSS: 2.3899 % (at most 0.6), 16.7 mV at u_queue.u_queue_high.u_mem

Not yet judged: the top's full sign-off. Still open: the partitions' drop, the
final utilization, which the clock tree and repair raise by 3.6 points, and
the top's 12,559 hold buffers, most of them on paths from the top's own flops,
whose clock arrivals spread over 386 to 456 ps.
