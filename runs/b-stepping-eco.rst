B stepping ECO
==============

Run: ``make eco-slice eco-top eco-check equiv-eco-slice`` with the B
stepping's own patches (``eco/slice.rtl.patch`` and ``eco/top.rtl.patch``)
at commit ea08e24, with ``ECO_A`` naming a copy of the routed A levels. The
copy holds the slice and tracker as the A hand-off left them and the top of
its latest rebuild (LEF written at 00:48 UTC, GDS at 00:50 UTC on the day of
the run). The A slice's synthesized netlist was made again from ``rtl/`` for
the cone script. Timing is OpenROAD's extraction with the platform's rules,
one corner a session, as in the trial, not sign-off's.

The slice's change is within every bound. The top's is not: it takes 56 spare
cells against the limit of 30 and misses setup by 215.5 ps, so the B top is
not ready for sign-off. The cause and the fix are given below.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Registers whose next state changes
     - New cells in the B synthesis
     - Spare cells used
   * - Slice
     - ``s4_answer``, ``s4_miss``
     - 6
     - 18 gates (5 INVx2, 9 NAND2x1, 4 NOR2x1), no flop
   * - Top
     - ``u_bridge.held_rdata[0]``, ``[1]``, ``[4]``, ``u_regs.irq``, and the
       new ``u_regs.status_no_context`` and ``u_regs.mask_no_context``
     - 26 and 2 flops
     - 54 gates (5 AND2x2, 2 AOI22x1, 9 INVx2, 8 NAND2x1, 19 NOR2x1,
       11 OAI22x1) and 2 flops

Of the cone script's three gate sets, the slice kept NAND, NOR, XOR, AOI4
and OAI4 (18 cells over 5 clusters, against 14 cells over 7 clusters with
AND added), and the top kept all six functions (54 cells over 11 clusters).

Spares in reach
---------------

Distances are Manhattan, in um, from each spare to the mean place of its own
inputs, as in the trial.

.. list-table::
   :header-rows: 1

   * - Level
     - Anchor (um)
     - Clusters within 25 um
     - Clusters used (cells)
     - Distance to inputs
   * - Slice
     - 98.6, 13.6
     - 6: 9, 24, 33, 36, 51, 58
     - 9 (3), 24 (3), 36 (2), 51 (4), 58 (6)
     - 2.7 to 19.5
   * - Top
     - 174.8, 147.3
     - 8: 0, 29, 41, 65, 67, 99, 101, 112
     - 0 (5), 17 (2), 29 (8), 41 (6), 64 (2), 65 (9), 67 (3), 80 (2),
       99 (5), 101 (8), 112 (4)
     - 0.7 to 37.1

Every slice spare lies in a cluster within reach. At the top, clusters 17,
64 and 80 lie outside the 25 um, because the nearer spares of those
functions were taken. The top's new flops are ``spare_65_11`` (mask) and
``spare_65_12`` (status). Both stayed on their clock leaf
``clknet_leaf_142_clock_root_out`` (1.4 and 2.8 um from its buffer) and on
chain ``scan_in[30]``, next to ``u_regs.u_lookups.step_q[3]`` and
``step_q[2]``, the nearest scan flops.

Routing
-------

The router took every change. Its violations fell to zero in the slice (16,
3, 4, 1, 1, 0) and at the top (109, 1, 1, 1, 1, 0), and the wiring and
antenna checks found nothing. Net counts come from the DEF net sections of
the A and B layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - New nets
     - Nets whose pins changed
     - Other nets rerouted
     - Clock and supply nets changed
   * - Slice
     - 18
     - 18
     - 11
     - 0
   * - Top
     - 54
     - 67
     - 46
     - 0

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - A layout
     - B layout
   * - Slice, ``s4_answer`` setup at SS
     - 374.3
     - 71.8
   * - Slice, ``s4_miss`` setup at SS
     - 397.5
     - 231.2
   * - Slice, ``s4_fault`` setup at SS
     - 438.3
     - 388.7
   * - Slice, ``s4_rearm`` setup at SS
     - 401.3
     - 374.2
   * - Slice, worst setup at SS
     - 2.7
     - 2.7
   * - Slice, worst hold at FF
     - 10.3
     - 10.3
   * - Slice, changed gates, setup at SS and hold at FF
     - 
     - 71.8 and 90.6 at worst
   * - Top, worst setup at SS
     - 22.3
     - -215.5
   * - Top, worst hold at FF
     - 10.2
     - 10.2
   * - Top, changed cells, setup at SS and hold at FF
     - 
     - -215.5 and 31.1 at worst

On the A layout every S3 decision endpoint keeps more than the 150 ps that
the plan holds back for this change (374.3 ps at worst, the design review's
R7). The change took 302.5 ps of it, more than the 120 to 170 ps that the
review estimated, because the ``answer`` term runs through nine spares in a
row:

.. code-block:: text

     4    9.6  118.5   76.3  569.0 v _27749_/Y (OA331x1_ASAP7_75t_R)
     1    5.4  109.5   94.5  663.5 ^ spare_51_0/Y (NAND2x1_ASAP7_75t_R)
     1    1.1   35.8   40.5  704.0 v spare_58_3/Y (NOR2x1_ASAP7_75t_R)
     1    3.6   90.0   43.8  747.8 ^ spare_58_0/Y (NAND2x1_ASAP7_75t_R)
     1    1.0   30.1   28.3  776.1 v spare_24_1/Y (NAND2x1_ASAP7_75t_R)
     2    9.2  152.4   78.4  854.6 ^ spare_24_0/Y (NAND2x1_ASAP7_75t_R)
     1    1.1   41.4   37.6  892.2 v spare_36_0/Y (NAND2x1_ASAP7_75t_R)
     1    7.0  117.9   68.3  960.5 ^ spare_36_1/Y (NAND2x1_ASAP7_75t_R)
     1    3.3   59.8   54.3 1014.8 v spare_9_1/Y (NAND2x1_ASAP7_75t_R)
     1    5.1   87.6   60.1 1074.9 ^ spare_51_2/Y (NOR2x1_ASAP7_75t_R)
                87.7    2.1 1077.0 ^ s4_answer$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                            1148.8   data required time
                              71.8   slack (MET)

The slice still meets setup with 71.8 ps on the changed paths, and its worst
path elsewhere is unchanged.

At the top, three read-back registers miss setup at SS: ``held_rdata[0]``
by 215.5 ps, ``held_rdata[4]`` by 67.8 ps and ``held_rdata[1]`` by 54.7 ps
(TNS -338.0 ps). The worst path ends in a NAND2x1 spare of cluster 29 that
drives the long wire to ``u_bridge``, whose registers lie away from the
change's anchor at the register file:

.. code-block:: text

    21   31.0   64.9   61.1 1158.2 v rebuffer5088/Y (BUFx6f_ASAP7_75t_R)
     1    4.8  111.1   66.2 1224.4 ^ spare_64_5/Y (OAI22x1_ASAP7_75t_R)
     1    2.7   59.1   56.3 1280.6 v spare_80_3/Y (NOR2x1_ASAP7_75t_R)
     1    2.1   20.1   51.4 1332.0 v spare_29_9/Y (AND2x2_ASAP7_75t_R)
     1   21.2  334.8  148.5 1480.5 ^ spare_29_0/Y (NAND2x1_ASAP7_75t_R)
               338.1   19.7 1500.2 ^ u_bridge.held_rdata[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                           1284.7   data required time
                           -215.5   slack (VIOLATED)

Cause of the top's count and setup miss
---------------------------------------

The B synthesis rebuilt the register read-back multiplexer of bits 0, 1 and
4, so the cone script, which cuts the new logic only at nets that the routed
A netlist already has, maps the whole multiplexer of those three bits again
instead of patching it. That takes most of the 54 gates, and the chains
through clusters 64, 80 and 29 carry the setup miss. The stage also places
every gate near the register file, while the read-back registers sit in
``u_bridge``, so the last gate of each of those chains drives a long wire. A
patch that keeps the A multiplexer and adds only the new terms behind it
(the two ID bits, bit 4's read-back, and one more product into ``irq``)
would need far fewer gates, but the cone script has no such mode yet. Until
the top's change is made again that way, ``make eco-check`` fails on it.

Checks
------

``make eco-check`` failed on the top alone, as it must:

.. code-block:: text

   check_eco: atc_slice passed, 18 spare cells in use of at most 30
   check_eco: FAIL 56 spare cells in use, more than 30
   check_eco: atc_top FAILED, 1 faults
   atc_slice: xor: 19 layers below V1 compared, 0 differ
   atc_tracker: xor: 19 layers below V1 compared, 0 differ

No cell was added, removed, resized or moved at either level (147,103 cells
in the slice, 346,700 at the top, fill included), and the two new flops sit
on the nearest clock leaf and chain.

The slice's B layout netlist was proved equal to the patched RTL
(``make equiv-eco-slice``, with ``scan_en`` held low and the chain ends cut
from ``scan_out``), with a checked certificate. The checker's own lines are
kept with the tools' log excerpts.

The B LEF files of the slice and the top, written by ``make eco-views``,
are identical to the A stepping's. Their Liberty views differ in timing
values and table indices.

Light sign-off
--------------

The B configurations were run with the groups that need no full layout
analysis, each with ``-D a_build`` naming the copy of the A levels:
``signoff run signoff/atc_slice_b.toml --only lock,design,bench,frozen,equiv``
and the same for the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - lock
     - pass
     - pass
   * - design
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - bench
     - pass, 15 of 15 items, on all four slices through the top's bench
     - pass, 16 of 16 items
   * - frozen
     - pass, 7 of 7 items, 36 M1 changes allowed, 47 nets rerouted, no cell
       added, removed, resized or moved
     - pass, 7 of 7 items, 124 M1 changes allowed, 167 nets rerouted, no
       cell added, removed, resized or moved
   * - equiv
     - pass, 6,158 registers, 162 outputs and 700 macro inputs proved equal
       to the synthesized patched RTL, with ``scan_en`` held low
     - pass, 7,283 registers, 693 outputs and 1,136 macro inputs proved
       equal to the synthesized patched RTL, with the partitions as macros

The frozen table keeps base layers, placement, the clock tree, pins, the
outline and every M1 shape. Its first run failed on M1 with 36 changes in the
slice, all of them VIA12 cuts of the changed nets on the pins of spare and
existing cells, which the metal-only rule allows from V1 up. Those nets are
listed under ``except``. Naming the spare cells there as well failed, because
no check reports a change on them, so they are not listed. The top's first
run failed the same way with 124 changes, and its list was taken from the DEF
net sections and trimmed by the four names that the check found unchanged.

Both light runs end in ``SIGNOFF PARTIAL``, as ``--only`` must. The top's
equivalence, which the trial could not close with the project's own proof,
passed here in 80 s. It does not make up for the top's count and setup miss,
which the light groups do not judge.

What failed or was not run
--------------------------

* The top's change breaks both the 30-cell limit (56) and setup at SS
  (-215.5 ps), as described above.
* ``make equiv-eco-top`` was not run, because the trial found the top beyond
  that proof's budget. The sign-off's equiv check stands in for it above.
* No full sign-off of either B level was run, so DRC,
  LVS, IR drop, routing, antenna and sign-off timing of the B layouts are
  open.
* The top was timed with the A slice's views, not the B slice's.
* The timing figures are the flow's own, not sign-off's.
