Runs
====

One row for each run that decided something. Slack is the worst at the slow
corner for setup and at the fast corner for hold; the figures are the flow's
own unless the run is a sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - First top placement
     - 2e3c3f0
     - top
     - detailed placement
     - -378.9
     - -35,343.6
     - 14.2 (ideal clock)
     - 
     - 
     - 
     - top-context-table
   * - Top with the context table split
     - 9a100a1
     - top
     - detailed placement
     - +7.8
     - 0
     - 12.5 (ideal clock)
     - 
     - 
     - 
     - top-context-table
   * - First routing
     - ef695d4
     - slice
     - GDS
     - +16.9
     - 0
     - +12.3
     - 1
     - 0
     - 56.6% utilization
     - first-routing
   * - First routing
     - ef695d4
     - tracker
     - GDS
     - +10.7
     - 0
     - +10.2
     - 0
     - 0
     - 51.2% utilization
     - first-routing
   * - First routing
     - ef695d4
     - top
     - GDS
     - +15.6
     - 0
     - +12.2
     - 5
     - 0
     - 57,629 cells
     - first-routing
   * - Sign-off of the slice
     - ef695d4
     - slice
     - full sign-off
     - +19.7
     - 0
     - +11.9
     - 
     - pass
     - 14,493 um2 die
     - first-routing
   * - Sign-off of the tracker
     - ef695d4
     - tracker
     - full sign-off
     - +40.8
     - 0
     - +9.9
     - 
     - pass
     - 7,033 um2 die
     - first-routing
   * - Partition grid, growth allowance, skew fixes
     - 8df5567
     - slice
     - full sign-off
     - +18.2
     - 0
     - +9.5
     - 
     - pass
     - 52.5% utilization, drop 0.45%
     - partition-ir-drop, utilization-and-spares
   * - Partition grid, growth allowance, skew fixes
     - 8df5567
     - tracker
     - full sign-off
     - +40.7
     - 0
     - +9.0
     - 
     - pass
     - 48.2% utilization, drop 0.41%
     - partition-ir-drop, utilization-and-spares
   * - Top tree and clock gates
     - 8df5567
     - top
     - GDS, flat timing
     - +40.0 (flat)
     - 0
     - 
     - 
     - 0
     - 87.3 ps flat skew, 9,124 hold buffers
     - top-clock-skew
   * - Full sign-off of the top
     - 8df5567
     - top
     - full sign-off (OPEN)
     - +42.6
     - 0
     - +9.2
     - 
     - pass
     - 87,187 um2 die, drop 10.56%
     - top-ir-drop
   * - Hold buffers of the handed-off top, timed again
     - 8df5567
     - top
     - routed layout
     - 
     - 
     - +10.2 (least on a hold buffer's path)
     - 
     - 
     - 9,124 hold buffers in 4,478 chains
     - top-hold-buffers
   * - B stepping ECO trial on stand-in patches
     - 71a0539
     - slice
     - ECO, GDS, XOR
     - +2.7
     - 0
     - +10.1
     - 
     - 0 (router)
     - 24 spare gates
     - b-stepping-eco-trial
   * - B stepping ECO trial on stand-in patches
     - 71a0539
     - top
     - ECO, GDS, XOR
     - +36.6
     - 0
     - +10.0
     - 
     - 0 (router)
     - 27 spare gates, 2 spare flops
     - b-stepping-eco-trial
   * - B stepping ECO with its own patches
     - ea08e24
     - slice
     - ECO, GDS, XOR, equivalence
     - +2.7 (changed paths +71.8)
     - 0
     - +10.3
     - 
     - 0 (router)
     - 18 spare gates
     - b-stepping-eco
   * - B stepping ECO with its own patches
     - ea08e24
     - top
     - ECO, GDS, XOR (check failed)
     - -215.5
     - -338.0
     - +10.2
     - 
     - 0 (router)
     - 54 spare gates, 2 spare flops
     - b-stepping-eco
   * - Light sign-off of the B stepping
     - eff4d90
     - slice
     - lock, design, bench, frozen, equiv (PARTIAL, all pass)
     - 
     - 
     - 
     - 
     - 
     - 47 nets rerouted
     - b-stepping-eco
   * - Light sign-off of the B stepping
     - 7c1f7a4
     - top
     - lock, design, bench, frozen, equiv (PARTIAL, all pass)
     - 
     - 
     - 
     - 
     - 
     - 167 nets rerouted
     - b-stepping-eco
   * - Top with M8, M9 and pads rebuilt on the routed layout
     - 1f22f27
     - top
     - power, ir (drop 1.34% and 1.52%)
     - 
     - 
     - 
     - 
     - 
     - 
     - top-power-grid
   * - Top rebuilt with M6 every 5.4 um
     - 1f22f27
     - top
     - power, ir (drop 1.91% and 1.87%)
     - +11.3
     - 0
     - +10.1
     - 
     - 0 (router)
     - 8,930 hold buffers
     - top-power-grid
   * - Top with M5 every 5.4 um
     - 1f22f27
     - top
     - global route, stopped
     - -52.7
     - 
     - -16.0
     - 58 tracks
     - 
     - 
     - top-power-grid
   * - Top with M5 placed by the partitions, chains by leaf, hold from routing on
     - 6208db1
     - top
     - full sign-off (FAIL: clocks, electrical, design, record)
     - +11.3
     - 0
     - +10.1
     - 
     - 0
     - 6,185 hold buffers, drop 0.61% and 0.67%
     - top-power-grid, top-hold-causes
   * - Top without the input port step, scan enable tree repaired
     - 5f9909b
     - top
     - clocks, electrical, slack (PASS)
     - +39.8 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 
     - 0
     - 7,822 hold buffers
     - top-hold-causes
   * - Final sign-off of the tracker
     - 7cbcebb
     - tracker
     - full sign-off, SIGNOFF PASS
     - +40.7 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 
     - 0
     - 49.2% utilization, 28 of 30 mutants
     - signoff-excerpts
   * - Final sign-off of the slice
     - 7cbcebb
     - slice
     - full sign-off, SIGNOFF PASS
     - +18.2 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 
     - 0
     - 71.7% utilization, 27 of 30 mutants
     - signoff-excerpts
   * - Final sign-off of the top
     - 73acd21
     - top
     - full sign-off, SIGNOFF PASS
     - +39.8 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 
     - 0
     - drop 0.58% and 0.70%, 28 of 30 mutants
     - signoff-excerpts, top-power-grid
   * - B stepping ECO, patch of the A logic ahead of its inverter
     - fae8405
     - top
     - ECO, GDS, XOR, ECO check (pass)
     - +8.0 (changed paths +8.0)
     - 0
     - +10.2
     - 
     - 0 (router)
     - 28 spare gates, 2 spare flops
     - b-stepping-eco
   * - B stepping ECO, patch at the register's input
     - fae8405
     - top
     - ECO, GDS
     - -69.9
     - 
     - +10.2
     - 
     - 0 (router)
     - 27 spare gates, 2 spare flops
     - b-stepping-eco
   * - B stepping ECO, same walk as before
     - fae8405
     - slice
     - ECO, GDS, XOR, ECO check (pass)
     - +2.7 (changed paths +73.6)
     - 0
     - +10.0
     - 
     - 0 (router)
     - 18 spare gates
     - b-stepping-eco
   * - Light sign-off of the B top
     - 0478122
     - top
     - slack, electrical, corners, frozen (PARTIAL, all pass)
     - +16.6 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 
     - 
     - 74 nets rerouted
     - b-stepping-eco
   * - The project's scripts on the B stepping
     - 0478122
     - top
     - scan shift of 37 chains, flat timing in both modes at every corner
     - +8.0 (flat)
     - 0
     - +10.2 (flat)
     - 
     - 
     - 
     - b-stepping-eco
   * - Release run, ``make signoff`` in a clean clone
     - 0478122
     - slice, tracker, top
     - full sign-off, SIGNOFF PASS at each; ``make checks`` passed
     - +18.2, +40.7, +39.8 (sign-off)
     - 0
     - +9.5, +9.0, +9.6 (sign-off)
     - 
     - 0
     - figures equal to the record
     - release-1.0
   * - Release run, B slice, ``--record``
     - 0478122
     - slice (B)
     - full sign-off, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 
     - 0
     - 47 nets rerouted, 27 of 30 mutants
     - release-1.0
   * - Release run, B top, ``--record``
     - 0478122
     - top (B)
     - full sign-off, SIGNOFF PASS
     - +16.6 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 
     - 0
     - 74 nets rerouted, 28 of 30 mutants
     - release-1.0
   * - Top, crosstalk cure off, reference read after global routing, hold on extracted wires, port registers clocked earlier
     - 29423d0
     - top
     - GDS and views
     - +45.8
     - 0
     - +10.1
     - 
     - 0
     - 37,823 placed cells, 2,402 hold and 290 slew repair buffers
     - top-buffer-recovery
   * - Sign-off of the 1.1 top, ``--record``
     - 29423d0
     - top
     - full sign-off, SIGNOFF PASS
     - +58.9 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 
     - 0
     - 221.7 mW; ``make checks`` passed (flat skew 92.6 ps)
     - top-buffer-recovery
   * - Sign-off of the B slice again, ``--record`` (its GDS streamed again)
     - 3ecf672
     - slice (B)
     - full sign-off, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 
     - 0
     - figures equal to the 1.0 record; 27 of 30 mutants
     - b-stepping-eco
   * - Sign-off of the 1.1 B top, ``--record``
     - 3ecf672
     - top (B)
     - full sign-off, SIGNOFF PASS
     - +58.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 
     - 0
     - 30 spare cells, 221.7 mW, 28 of 30 mutants; ``make checks-b`` passed
     - b-stepping-eco

   * - Equivalence proofs of the routed A top, B top and B slice against
       their RTL (both resets, spare flops named)
     - 547fe40 on the layouts of ee7acfb
     - top, top (B), slice (B)
     - EQUIVALENT, 5 to 12 s each
     - 
     - 
     - 
     - 
     - 
     - the B top's proof had ended without an answer since 1.0
     - b-stepping-eco
   * - Release 1.1: ``make -j3 signoff`` in a clean clone, uninterrupted,
       2 h 50 min
     - ad40f53
     - all five configurations
     - full sign-off, SIGNOFF PASS at every level; ``make checks``,
       ``make eco-check`` and ``make checks-b`` passed
     - +18.2, +40.7, +58.9; B +19.1, +58.9 (sign-off)
     - 0
     - +9.5, +9.0, +6.7; B +10.1, +6.8 (sign-off)
     - 
     - 0
     - record check passed at every level; DEFs equal to the recorded layouts
     - release-1.1
   * - Partitions: constraints read after global routing, hold repaired after detailed routing (trial c1)
     - a376536 (trial)
     - slice, tracker
     - finishing
     - +6.2, +16.6
     - 0
     - +10.1, +10.5
     - 
     - 0
     - 27,903 and 21,172 placed; 669 and 1,684 hold buffers
     - partition-buffer-recovery
   * - c1 with no hold repair at the clock tree and chains restitched by leaf (c2)
     - a376536 (trial)
     - slice, tracker
     - finishing
     - +5.7, +10.7
     - 0
     - +10.1, +11.4
     - 
     - 0
     - 27,578 and 21,235 placed; 173 and 1,435 hold buffers
     - partition-buffer-recovery
   * - c2 with the placer's own buffers off (c3)
     - a376536 (trial)
     - slice, tracker
     - finishing
     - +5.6, +12.3
     - 0
     - +10.0, +10.7
     - 
     - 0
     - 27,141 and 20,787 placed; 236 and 1,586 hold buffers
     - partition-buffer-recovery
   * - c3 with hold repaired by the kit's delay cells (c4hb)
     - a376536 (trial)
     - slice, tracker
     - finishing
     - +6.2, +13.7
     - 0
     - +10.0, +10.1
     - 
     - 0
     - 27,113 and 19,686 placed; 208 and 485 hold buffers
     - partition-buffer-recovery
   * - c4hb with the port registers and those behind them clocked earlier (c4)
     - a376536 (trial)
     - slice, tracker
     - slice stopped after detailed routing; tracker finishing
     - -26.9, -29.0
     - 
     - +10.1, +1.9
     - 
     - 0
     - tracker 19,961 placed, 793 hold buffers; not taken
     - partition-buffer-recovery
   * - c4hb with the port registers alone clocked earlier (c5)
     - a376536 (trial)
     - slice, tracker
     - finishing
     - -3.4, +24.5
     - 
     - +10.1, +11.1
     - 
     - 0
     - 27,605 and 19,883 placed; 636 and 664 hold buffers; not taken
     - partition-buffer-recovery
   * - c2 with the placer's buffers kept below overflow 0.2 and delay cells (c6)
     - a376536 (trial)
     - slice, tracker
     - finishing
     - +17.0, +18.7
     - 0
     - +10.1, +10.1
     - 
     - 0
     - 27,474 and 19,904 placed; not taken
     - partition-buffer-recovery
   * - c4hb with the queue memories clocked one level earlier (c7)
     - trial switch, not kept
     - tracker
     - finishing
     - +20.6
     - 0
     - +13.9
     - 
     - 0
     - 19,825 placed, 619 hold buffers; not taken
     - partition-buffer-recovery
   * - c4hb with setup repair kept off scan_en (c8), then one tie cell for each memory (c9)
     - a376536 (trial)
     - slice, tracker
     - finishing
     - +5.9, +16.0; c9 +7.0
     - 0
     - +10.2, +14.4; c9 +10.1
     - 
     - 0
     - c8 26,991 and 19,895 placed; c9 slice 26,775, 4 tie cells
     - partition-buffer-recovery
   * - Top on the 1.2 partitions: delay cells, scan_en out of setup repair (t1); placer's buffers off (t2); lead 40 ps and lag 15 ps (t3); t2 with lag 15 ps (t6)
     - a376536 (trial)
     - top
     - finishing
     - +60.8, +88.1, +74.8, +83.2
     - 0
     - +10.3, +10.1, +10.1, +10.1
     - 
     - 0
     - 36,597, 35,118, 36,602, 34,927 placed; 1,420, 1,512, 1,528, 1,343 hold buffers
     - partition-buffer-recovery
   * - Top, gates of the port registers two levels up, lead 40 ps (v4) and 45 ps (v5)
     - ad044d5 (trial)
     - top
     - finishing
     - +88.3, +14.9
     - 0
     - +10.2, +10.1
     - 
     - 0
     - 35,405 and 37,768 placed; 1,637 and 2,947 hold buffers; not taken
     - partition-buffer-recovery
   * - Delay cells kept off scan links: nets held (d2), then swapped for buffers (d3)
     - 7b3dd33 (trial)
     - slice, tracker, top
     - finishing
     - +7.0, +15.5, +70.4
     - 0
     - +10.1, +11.6, +10.1
     - 
     - 0
     - d2 left 9, 19 and 0 delay cells on links; d3 none; tracker 733 hold buffers
     - partition-buffer-recovery
   * - Sign-off of the 1.2 slice and tracker, ``--record``
     - 7b3dd33
     - slice, tracker
     - full sign-off, SIGNOFF PASS
     - +22.1, +45.4 (sign-off)
     - 0
     - +8.1, +11.2 (sign-off)
     - 
     - 0
     - 48.595 and 13.886 mW; 26,775 and 19,953 placed
     - partition-buffer-recovery
   * - Sign-off of the 1.2 top, ``--record``
     - 71cb0d8
     - top
     - full sign-off, SIGNOFF PASS
     - +86.5 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 
     - 0
     - 222.155 mW, 35,321 placed, 1,525 hold buffers; flat skew 91.0 ps, ``make checks`` passed
     - partition-buffer-recovery
   * - B stepping rebuilt on the 1.2 layouts
     - 71cb0d8
     - slice (B), top (B)
     - ECO routed; ``make eco-check`` and ``make checks-b`` passed
     - flat +39.9
     - 0
     - flat +10.1
     - 
     - 0
     - 18 and 30 spare cells; both B proofs EQUIVALENT
     - partition-buffer-recovery
   * - Sign-off of the 1.2 B slice, ``--record``
     - fb81af7
     - slice (B)
     - full sign-off, SIGNOFF PASS
     - +22.1 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 48.6 mW
     - partition-buffer-recovery
   * - Sign-off of the 1.2 B top, ``--record``
     - f4e1919
     - top (B)
     - full sign-off, SIGNOFF PASS
     - +71.3 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 
     - 0
     - 222.176 mW, drop 0.65%; worst setup path the ECO's register read
     - partition-buffer-recovery
   * - Release 1.2: ``make -j3 signoff`` in a clean clone
     - f4e1919
     - every level, both steppings
     - SIGNOFF PASS at all five; ``make checks``, ``make eco-check``, ``make checks-b`` passed
     - +22.1, +45.4, +86.5; B +22.1, +71.3 (sign-off)
     - 0
     - +8.1, +11.2, +8.5; B +8.1, +8.5 (sign-off)
     - 
     - 0
     - 3 h 17 min; five final layouts equal to the recorded ones
     - release-1.2
   * - ``fabric_reset`` on the RTL before the direct fabric reset, bench of
       ea22d9c
     - ad08b86
     - top (A and B)
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 12 errors in each of A at 2.0, 3.7, 5.3 and 8.3 ns and B at 2.0 ns
     - fabric-reset
   * - Both benches on the direct fabric reset
     - ea22d9c
     - top (A and B)
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 19 A and 22 B runs pass
     - fabric-reset
   * - Top rebuilt with the direct fabric reset, sign-off with ``--record``
       stopped after the failures
     - 44abc03
     - top
     - full sign-off, three checks failed
     - +50.7 (flow)
     - 0
     - +11.7 (flow)
     - 
     - 0
     - equiv, rtl and gatesim fail at ``u_regs.status_low[0]``
     - fabric-reset
   * - Clock tree stage with the old scan-out move and the new source check
     - 44abc03
     - top
     - clock tree, stopped by the check
     - 
     - 
     - 
     - 
     - 
     - one functional pin changed its source (``_42599_/B3``)
     - fabric-reset
   * - Top rebuilt with the restitch that keeps functional loads
     - 0e16f0c
     - top
     - routed, views
     - +34.0 (flow)
     - 0
     - +10.1 (flow)
     - 
     - 0
     - 35,542 placed cells, 1,836 hold buffers
     - fabric-reset
   * - Sign-off of the rebuilt top before the partitions' runs,
       ``--record``
     - 0e16f0c
     - top
     - full sign-off, ``levels`` failed
     - +56.0 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 
     - 0
     - no partition run on the same GDS yet; 13.9 mW without the partitions
     - fabric-reset
   * - Sign-off of the slice and the tracker on the 1.3 build, record check
       against 1.2
     - 0e16f0c
     - slice, tracker
     - full sign-off, SIGNOFF PASS at both
     - +22.1, +45.4 (sign-off)
     - 0
     - +8.1, +11.2 (sign-off)
     - 
     - 0
     - 48.6 and 13.9 mW; record 44 of 44 at both
     - fabric-reset
   * - Sign-off of the 1.3 top, ``--record``
     - 0e16f0c
     - top
     - full sign-off, SIGNOFF PASS
     - +56.0 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 
     - 0
     - 222.117 mW, drop 0.68%
     - fabric-reset
   * - Sign-off of the B slice on the 1.3 build, record check against 1.2
     - 46f9070
     - slice (B)
     - full sign-off, SIGNOFF PASS
     - +22.1 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - 48.6 mW; record 44 of 44
     - fabric-reset
   * - Sign-off of the 1.3 B top, ``--record``
     - 46f9070
     - top (B)
     - full sign-off, SIGNOFF PASS
     - +56.0 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 
     - 0
     - 222.138 mW, drop 0.68%
     - fabric-reset
