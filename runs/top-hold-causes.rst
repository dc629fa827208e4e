Causes of the top's hold padding
================================

Runs: ``make views-top`` from floorplan to GDS for each row below, with the
flow's own hold repair counts (``RSZ-0032`` in the stage logs) and the cells
of each final database counted by name. The classes are those of the hold
buffer record, taken on the layouts of commit 8df5567.

Three causes were found there. The input ports' data may change at the mean
clock arrival, while the registers that capture them were clocked up to 40 ps
after it. The scan chains were cut by location before the tree existed, so
that no scan link joined two flops of one leaf. And the clock tree stage
repaired hold on estimated clock wires, after which the routing stage, on
routed clock wires, found a different skew and padded about as many paths
again (4,513 buffers at the tree and 4,739 at routing in the second row below).

The clock tree stage now removes the last two causes, and a first fix of the
ports was tried and taken back:

* Once the tree is built, each chain of the top is relinked so that the flops
  of one leaf follow each other, keeping its members, its length and each
  synchronizer pair. Over the eight chains the links between two leaves fell
  from 4,558 to 904 in the first layout with it, and from 4,744 to 1,008 in
  the final one. The restitch's own trace check failed, as it must, on a
  chain list that gave one chain a flop too many. The scan shift simulation passes through every chain.
* Hold is repaired from global routing on, so that a path is padded once,
  against routed clock wires.
* Every register that captured a core-clock input port was moved from its leaf
  net to the net that feeds the leaf buffer, one buffer earlier
  (``clock tree: mean arrival 417.4 ps, 1682 of 1682 input port registers
  moved up one buffer``). With the other two fixes it saved about 1,700 hold
  buffers, but the sign-off's clock check then failed on 386 clock pins, up to
  153.6 ps of slew at the typical corner against 60 ps, because the nets one
  level up were never sized for those loads. The step was removed.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Hold buffers at the tree
     - at routing
     - at the final repair
     - Hold buffers
     - Cells without fill
     - Flow setup, hold (ps)
   * - Commit 8df5567
     - 
     - 
     - 
     - 9,124
     - 55,028
     - +42.6, +9.2 (sign-off)
   * - New power grid, old tree stage
     - 4,513
     - 4,739
     - 31
     - 9,282
     - 54,658
     - +13.0, +10.3
   * - And input port registers one buffer ahead
     - 4,741
     - 4,184
     - 5
     - 8,930
     - 54,266
     - +11.3, +10.1
   * - And chains by leaf, hold from routing on
     - 5
     - 6,091
     - 0
     - 6,096
     - 51,707
     - +64.3, +10.4
   * - Commit 6208db1 (M5 every 8.64 um, ``BUFx24`` on straps)
     - 0
     - 6,000
     - 185
     - 6,185
     - 51,684
     - +11.3, +10.1
   * - Without the input port step
     - 2
     - 7,852
     - 5
     - 7,859
     - 52,581
     - +10.7, +10.6
   * - And the scan enable tree repaired at global routing (commit 5f9909b)
     - 2
     - 7,818
     - 2
     - 7,822
     - 52,983
     - +22.1, +9.9 (sign-off)

Moving the input port registers ahead saved only 352 buffers while the tree
stage still repaired hold, because the paths that those registers launch lost
the same time, and about 1,700 once hold was repaired on routed clock wires.
The hold margin of 10 ps that flat timing needs is kept at every stage. What
is left is mostly the input ports' share of the derates (5% of the clock path
on each side with no common-path credit against the port's reference), which
the locked 0 ps minimum input delay fixes, and the port registers' place on
the tree, which a later change could take up with leaf buffers of their own
one level higher.
