B stepping ECO trial
====================

Run: ``make eco-slice eco-top eco-check equiv-eco-slice equiv-eco-top`` at
commit 71a0539, with ``ECO_A`` naming a copy of the routed A databases
(``11_finish`` of the slice, tracker and top) and their synthesized and routed
netlists, GDS and partition views. Timing is OpenROAD's extraction with the platform's rules at
one corner a session, as the flow's final report does, not sign-off's.

The B stepping's two RTL patches were not written yet. The trial therefore ran
on stand-in patches of the same kind, size and place, passed to make in
``ECO_PATCHES`` and not kept in the repository. Every figure below has to be
taken again once the real patches land.

.. list-table::
   :header-rows: 1

   * - Level
     - Stand-in change
     - Registers whose next state changes
   * - Slice
     - A lookup that hits a way without write permission, for a write, is a
       miss instead of an answer (S3 decision)
     - ``s4_answer``, ``s4_miss``
   * - Top
     - Status bit 4 and mask bit 4 become registers. The status bit is set by
       an invalidation that leaves the parser with ``iq_none``, and feeds
       ``irq`` and the register read data
     - ``u_regs.status_orphan``, ``u_regs.mask_orphan`` (new),
       ``u_regs.irq``, ``u_bridge.held_rdata[4]``

How the stage went
------------------

The cone script compared the A and B synthesized netlists by 16,384 random
patterns on every register, port and macro output. Structural comparison was
tried first and failed: the B synthesis restructured 3,886 endpoints' cones
while only two changed their function. The new logic (8 B cells in the slice,
14 at the top) was cut at nets that the routed A netlist already has, and
mapped by Yosys onto the spare functions only. Of three gate sets, the one
that needs the fewest clusters was kept:

.. code-block:: text

   cone: gates NAND,NOR,AND,XOR,AOI4,OAI4 give 19 cells over 9 clusters
   cone: gates NAND,NOR,XOR,AOI4,OAI4 give 24 cells over 5 clusters
   cone: gates NAND,NOR give 27 cells over 8 clusters
   cone: 24 gates on spare functions (5 INVx2, 7 NAND2x1, 10 NOR2x1, 2 OAI22x1) and 0 flops

At the top the same choice gave 27 gates and 2 flops, 29 cells against the
limit of 30. The ECO stage took the nearest free spare of each function,
rewired the two changed registers' data pins, destroyed the wires of the nets
whose pins changed, and routed them incrementally. The detailed route took
2 to 8 s of wall time in each level over the runs. The first run put the top's two new flops on
a leaf 11 um away, because every net of a clock tree matches the clock's
signature. The stage now walks up to the tree's root first, and the flops stay
on the leaf they had.

Spares in reach
---------------

Reach is measured from the change's anchor, the mean place of the rewired
registers and of the drivers of the nets that the new gates read. Distances
in the tables are Manhattan, in um, from each spare to the mean place of its
own inputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Anchor (um)
     - Clusters within 25 um
     - Clusters used (cells)
     - Distance to inputs
   * - Slice
     - 87.3, 16.2
     - 6: 9, 24, 36, 43, 58, 62
     - 9 (3), 24 (7), 36 (1), 43 (4), 49 (1), 58 (6), 62 (2)
     - 1.9 to 18.4
   * - Top
     - 174.2, 143.7
     - 6: 0, 41, 65, 99, 101, 112
     - 0 (8), 41 (2), 64 (1), 65 (10), 99 (5), 101 (3)
     - 1.4 to 20.3

Cluster 49 in the slice (30 um from the anchor) and cluster 64 at the top
(45 um) lie outside the 25 um. Each gave the free spare of its function
nearest to that gate's own inputs, which lie away from the anchor.
The top's new flops are ``spare_65_11`` and ``spare_65_12``, which stayed on
their clock leaf ``clknet_leaf_204_clock_root_out`` (2.4 and 1.0 um from its
buffer) and on chain ``scan_in[30]``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - A layout
     - B layout
   * - Slice, ``s4_answer`` setup at SS
     - 374.3
     - 261.9
   * - Slice, ``s4_miss`` setup at SS
     - 397.5
     - 224.0
   * - Slice, ``s4_fault`` setup at SS
     - 438.3
     - 417.5
   * - Slice, ``s4_rearm`` setup at SS
     - 401.3
     - 326.8
   * - Slice, worst setup at SS
     - 2.7
     - 2.7
   * - Slice, worst hold at FF
     - 10.3
     - 10.1
   * - Top, worst setup at SS
     - 36.7
     - 36.6
   * - Top, worst hold at FF
     - 10.2
     - 10.0

On the A layout every S3 decision endpoint keeps more than the 150 ps that the
plan holds back for this change (374.3 ps at worst, the design review's R7). After
the change the worst is 224.0 ps. ``s4_fault`` and ``s4_rearm`` lost slack
without being rewired, most likely because nets that they share with the new
gates carry more load. The worst B path to ``s4_answer`` runs through seven spare gates:

.. code-block:: text

     6    7.8   48.7   37.2  497.6 ^ _28040_/Y (AND2x2_ASAP7_75t_SL)
     3    8.0   93.6   62.7  560.3 v rebuffer2969/Y (INVx1_ASAP7_75t_R)
     1    2.9   71.7   64.2  624.5 ^ spare_9_0/Y (NAND2x1_ASAP7_75t_R)
     1    3.5   52.1   50.0  674.6 v spare_58_3/Y (NOR2x1_ASAP7_75t_R)
     1    1.1   35.5   31.6  706.2 ^ spare_24_0/Y (NAND2x1_ASAP7_75t_R)
     2    7.2   85.4   55.4  761.6 v spare_24_2/Y (NOR2x1_ASAP7_75t_R)
     1    2.5   54.3   46.8  808.4 ^ spare_43_2/Y (NOR2x1_ASAP7_75t_R)
     1    1.0   24.1   27.6  835.9 v spare_9_2/Y (NOR2x1_ASAP7_75t_R)
     1    5.1   93.0   47.4  883.3 ^ spare_9_3/Y (NOR2x1_ASAP7_75t_R)
                93.2    2.6  885.8 ^ s4_answer$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

The slack of each spare in use, the worst of its pins:

.. list-table::
   :header-rows: 1

   * - Level
     - Cluster
     - Setup at SS, worst
     - Hold at FF, worst
   * - Slice
     - 9, 24, 36, 58, 62
     - 224.0 to 234.7
     - 74.0 to 129.1
   * - Slice
     - 43, 49
     - 261.9, 340.2
     - 81.2, 165.4
   * - Top
     - 65 (with both flops)
     - 129.8
     - 36.5
   * - Top
     - 0, 41, 64, 99, 101
     - 129.8 to 576.3
     - 70.6 to 100.1

Routing
-------

The router took every spare. Its violations fell to zero in the slice
(34, 16, 29, 5, 2, 0 over its iterations) and at the top (34, 0), and the
wiring check and the antenna check found nothing. The router's own lines are
kept with the tools' log excerpts, as are the equivalence checker's.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets whose pins changed
     - New nets
     - Other nets rerouted
     - Clock nets rerouted
   * - Slice
     - 30
     - 24
     - 12
     - 0
   * - Top
     - 40
     - 27
     - 14
     - 0

The other nets are neighbours that the router moved, counted from the DEF's
net sections. At the top the router warned that 22 nets with a non-default
rule were written as taper near pins. None of the 321 nets with a non-default
rule, all of them clock nets, differs from the A layout.

Checks
------

``make eco-check`` passed: no cell added, removed, resized or moved (147,103
cells in the slice, 344,318 at the top, fill included), 24 and 29 spare cells
in use, each new flop on the nearest clock leaf and on the chain of the
nearest scan flop, and an empty XOR below V1 on 19 layers of the slice and
tracker and 20 of the top. The XOR skips V1 and the metals and vias above it,
where the slice's B layout differs from the A layout in, for example, 1,707
M2 shapes.

Each check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The slice's B GDS with one NAND2x1 moved by one site
     - XOR fails on 13 layers, for example ``layer 18/0 differs in 17 shapes``
   * - The slice's B database with one NAND2x1 moved by one site
     - ``FAIL cell _23285_ moved from 120744 73710 R180 to 120798 73710 R180``
   * - The top's B database with a new flop on a far leaf and two more spare
       outputs connected
     - ``FAIL 31 spare cells in use, more than 30`` and ``FAIL spare_65_11 is
       clocked from clknet_leaf_0_clock_root_out, not the nearest leaf``
   * - The slice's A routed netlist against the B RTL
     - Not equivalent, first at the park memory's write enable
       (``u_park.u_park.u_mem.wen_in``). A repeat of the same job ran out of
       its 600 s without an answer, so the checker does not find every
       difference within its budget
   * - The slice's B database with a clock tree buffer's input moved to
       ``scan_en``
     - ``FAIL pin clkbuf_leaf_10_clock_root_out/A (BUFx4_ASAP7_75t_L) moved
       from clknet_4_0__f_clock_root_out to scan_en``
   * - The top with a spare flop's scan input on a chain net that already
       feeds the next flop
     - ``FAIL scan chain scan_in[30] forks after u_regs.u_lookups.step_q\[3\]$_SDFF_PP0_``

Two paths of the stage that these changes do not take were run by hand on
copies. With both spare flops of cluster 65 taken off their chain and parked,
the stage stitched ``spare_65_11`` after ``u_regs.u_lookups.step_q[3]`` and
``spare_65_12`` after it, and the check passed. With the slice's ``lk_ready``
changed as well, the port was rewired at its buffer ``output3185`` (17 gates
in all), and the check passed.

The slice's B layout netlist was proved equal to the patched RTL, with
``scan_en`` held low and the chain ends cut from ``scan_out``.

What failed or was not run
--------------------------

* The top's equivalence did not finish. Twice the checker gave no answer when
  its 600 s budget ran out, with 257 registers unpaired (among them the
  unused spare flops) and no port showing a difference. A run with 3,000 s was
  stopped after 420 s to free the machine. Against the B synthesized netlist
  instead of the RTL it was inconclusive after 900 s too, and so was the A
  top's routed netlist against its own synthesized netlist after 600 s, so the
  top is beyond this proof at these budgets whether or not it changed. The
  top's B layout is not proved, and the flow has no equivalence target for the
  A top either. As evidence short of proof, the cone script's 16,384 random
  patterns found every register, macro input and output of the top's B layout
  netlist (with the two spare flops named as the new registers) equal to the
  B synthesized netlist, except the chain ends on ``scan_out[36:29]``.
* The changed registers were found by random patterns, which prove nothing on
  their own. Only the slice's equivalence closes that gap.
* No sign-off of the B layouts was run. DRC and LVS of the B GDS, IR drop and
  sign-off timing with its own parasitics are open. The top was timed with the
  A partitions' views.
* The anchor and the spare choice are greedy. The slice's S3 path takes seven
  spares in a row, where a patch that reused the A decision nets could be
  shorter.
* The figures rest on the stand-in patches above, not on the B stepping's own.
