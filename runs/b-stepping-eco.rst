B stepping ECO
==============

Run: ``make eco-slice eco-top eco-check eco-views checks-b`` and
``make equiv-eco-slice equiv-eco-top``, with the B stepping's own patches
(``eco/slice.rtl.patch`` and ``eco/top.rtl.patch``), the cone script and ECO
stage of commit fae8405 and the checks of commit 0478122. ``ECO_A`` named the
A build of a clean clone of commit d2bb801, made by ``make handoff`` on the
day of the run; the A inputs are the same at every commit named here. Timing
in the first tables is OpenROAD's extraction with the platform's rules, one
corner a session, as the flow's final report does; the sign-off figures are
given where they were measured.

Both changes are within every bound that these runs judge: 18 spare gates in
the slice, 28 gates and 2 flops (30 cells) at the top, setup met at SS on
every changed path, no violation after routing, and no layer below V1
changed at any level. The top's equivalence proof did not finish; see the
last section.

What changed since the first ECO run
------------------------------------

The first run of the B stepping's own patches (commit ea08e24) took 54 gates
and 2 flops at the top and missed setup at SS by 215.5 ps, because the B
synthesis rebuilt the register read-back multiplexer and the cone script
mapped all of it again. The cone script now also builds a patch of the A
logic. For each changed register it keeps the A input net and adds only the
difference behind it. With the new flops' states as variables, the B
function is the A one combined with the terms of a Reed-Muller form of the
difference, and each term is a product of new flops and a function of A nets.
A search finds that function among the nets of both cones, as one net or a
product of two or three, in either polarity. Where the difference only sets
bits that the A function leaves clear, each term need only hold where the A
function is clear, and the other way round where it only clears. The result
has to give the B signature exactly, or the register keeps the walk. The
script builds three change lists and keeps the first that is within 30
cells, in this order: the patch taken ahead of the inverter that drives the
register, the patch at the register's input, and the walk.

.. list-table::
   :header-rows: 1

   * - Top, change list
     - Gates
     - Flops
     - Setup at SS on the changed paths (ps)
   * - Walk (commit ea08e24)
     - 54
     - 2
     - -215.5
   * - Patch at the register's input
     - 27
     - 2
     - -69.9
   * - Patch ahead of the driving inverter (kept)
     - 28
     - 2
     - +8.0

The patch at the register's input put the new AND gate behind the A
layout's INVx1, which drives the long wire to ``u_bridge``. Its 8.1 fF and
127 ps slew then reached a second long wire. Taken ahead of that inverter,
the patch drives the wire from an INVx2 spare and keeps the stage count. The
ECO stage also changed in two ways. A gate that drives a rewired register now
stands between its inputs and that register, not near the change's anchor.
A new flop is stitched beside the nearest scan flop of its own clock, and the
ECO check holds it to that.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Registers whose next state changes
     - How the change list was made
     - Spare cells used
   * - Slice
     - ``s4_answer``, ``s4_miss``
     - walk of the 6 new cells of the B synthesis (the patch found no term
       for either register)
     - 18 gates (5 INVx2, 9 NAND2x1, 4 NOR2x1), no flop
   * - Top
     - ``u_bridge.held_rdata[0]``, ``[1]``, ``[4]``, ``u_regs.irq``, and the
       new ``u_regs.status_no_context`` and ``u_regs.mask_no_context``
     - patch of the four A registers (bit 0 clears under one term, bits 1
       and 4 and ``irq`` set under one, two and one terms), walk for the two
       new flops' inputs
     - 28 gates (8 INVx2, 2 AND2x2, 7 NAND2x1, 9 NOR2x1, 2 AOI22x1) and 2
       flops

Spares in reach
---------------

Distances are Manhattan, in um, from each spare to the mean place of its own
inputs (and, for a gate that drives a rewired register, of that register).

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
     - 171.8, 135.0
     - 6: 0, 41, 62, 65, 99, 101
     - 0 (8), 41 (4), 62 (2), 64 (1), 65 (6), 99 (9)
     - 1.7 to 18.8

The top's new flops are ``spare_99_12`` (mask) and ``spare_0_11`` (status).
The A layout had already stitched both into chains ``scan_in[29]`` and
``scan_in[30]``. Each stays on its clock leaf (``clknet_leaf_138`` and
``clknet_leaf_136``, 5.8 and 7.3 um from the leaf's buffer) and on the chain
of the nearest scan flop of its clock, so no chain changes length.

Routing
-------

The router took every change. Its violations fell to zero in the slice
(16, 3, 4, 1, 1, 0) and at the top (37, 0), and the wiring and antenna checks
found nothing. The top's change touches 55 nets, of which 27 existing nets
changed an M1 shape or V1 cut; the slice's touches 36, of which 18 did.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - A layout
     - B layout
   * - Slice, ``s4_answer`` setup at SS
     - 374.3
     - 73.6
   * - Slice, ``s4_miss`` setup at SS
     - 397.5
     - 230.4
   * - Slice, ``s4_fault`` setup at SS
     - 438.3
     - 388.7
   * - Slice, ``s4_rearm`` setup at SS
     - 401.3
     - 374.2
   * - Slice, worst setup at SS and hold at FF
     - 2.7 and 10.3
     - 2.7 and 10.0
   * - Slice, changed gates, setup at SS and hold at FF
     - 
     - 73.6 and 90.5 at worst
   * - Top, worst setup at SS and hold at FF
     - 22.3 and 10.2
     - 8.0 and 10.2
   * - Top, changed cells, setup at SS and hold at FF
     - 
     - 8.0 and 26.4 at worst
   * - Top, sign-off setup at SS and hold at FF (``--only slack``)
     - 39.8 and 9.6
     - 16.6 and 9.6
   * - Top, flat over the B slices, setup at SS and hold at FF
       (``make flat-timing-b``)
     - 22.3 and 10.2 (``make flat-timing``)
     - 8.0 and 10.2

The slice keeps 73.6 ps on its changed paths, within the 150 ps that the plan
held back (design review R7): the ``answer`` term runs through nine spares in
a row, as in the first run. The top's worst path is now the read-back of bit
0, through the two spares of cluster 62, and meets setup:

.. code-block:: text

     1    8.0   30.0   48.6 1215.6 v load_slew17467/Y (BUFx4f_ASAP7_75t_R)
     ...  spare_62_7/Y (INVx2_ASAP7_75t_R), spare_62_9/Y (AND2x2_ASAP7_75t_R)
          u_bridge.held_rdata[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                 8.0   slack (MET)

The flat timing of the B top over the B slices passed in both modes at every
corner, with 444.8 ps of insertion and 81.7 ps of skew on ``clk`` at SS.

Checks
------

``make eco-check`` passed:

.. code-block:: text

   check_eco: atc_slice passed, 18 spare cells in use of at most 30
   check_eco: atc_top passed, 30 spare cells in use of at most 30
   atc_slice: xor: 19 layers below V1 compared, 0 differ
   atc_tracker: xor: 19 layers below V1 compared, 0 differ
   atc_top: xor: 20 layers below V1 compared, 0 differ

No cell was added, removed, resized or moved (147,103 cells in the slice,
346,700 at the top, fill included). The first run of the check with the
same-clock rule failed, as it had to, on the top's earlier ECO, which had
stitched the mask flop beside a flop of the host clock (``u_ahb``). On a copy
of the passing B top with ``spare_99_12`` moved behind
``u_ahb.held_wdata[12]``, the check failed again:

.. code-block:: text

   check_eco: FAIL spare_99_12 is on chain scan_in[36], the nearest scan flop of its clock u_regs.irq$_SDFF_PP0_ on scan_in[29]
   check_eco: atc_top FAILED, 1 faults

``make checks-b`` shifted every chain of the B slice (6 chains) and of the B
top (37 chains, with the B slices and the A tracker). ``eco/chains.py`` took
the B lengths from the A ones and found no flop that the ECO stitched in. It
refused the failing check's log above, since that log shows no passed check.

Light sign-off
--------------

``signoff run signoff/atc_slice_b.toml --only frozen`` and
``signoff run signoff/atc_top_b.toml --only slack,electrical,corners,frozen``,
each with ``-D a_build`` naming the A build above, ended in ``SIGNOFF
PARTIAL`` with every group that ran passing. The frozen check's M1 item needs
every net whose M1 shapes or V1 cuts differ by place between the A and B
layouts, and its listed item refuses a name with no change. The first top
run, with the earlier list, failed both items. A list of every net whose own
shapes differ failed the listed item on ``_22287_`` and ``net8904``: their
new cuts stand where the spares' tie nets had cuts in A. Comparing by place,
whatever the net, passed. ``eco/frozen_except.py`` now writes that list
(``make frozen-except``), and ``make signoff-b`` fails when a configuration
differs from it.

Equivalence
-----------

``make equiv-eco-slice`` proved the slice's B layout netlist equal to the
patched RTL in 13 s, with a checked certificate. ``make equiv-eco-top`` did
not end with an answer: its search for a relation between the registers used
up its share of the 600 s budget. Three more runs of the same job did not
settle it either:

* a 2,700 s budget, stopped after 1,740 s with the search still at work;
* the guard against pulses on clocks and resets switched off, which the
  machine's notes give for two clocks: no answer at 535 s;
* unread registers allowed as spares, which the checker refused, since it
  wants a reset on every register for that.

The checker names the cause. Twenty-three registers of the golden design
have no partner, among them ``u_ahb.held_wdata[23:20]``, which synthesis
removed because nothing reads them, and 97 compare points rest on them. The
A top's routed netlist ended the same way against its own synthesis in the
trial. The top's equivalence target therefore stays open. Sign-off's own
equiv and rtl checks stand in for it: they compare the B layout netlist with
the synthesized patched RTL, and that netlist with the patched RTL, in the
full sign-off of ``signoff/atc_top_b.toml``. The tools' own lines are in
``tools/eco-excerpts.rst``.

Release 1.1: the ECO on the 1.1 top
-----------------------------------

Run: ``make handoff-b`` on the layouts of commit 29423d0 (the 1.1 A top, the
1.0 partitions). The B slice is the 1.0 one: its A layout did not change, so
its ECO, check and views were not rebuilt. The cone script found the same 28
gates and 2 flops for the top's change. The flops went on ``spare_0_11``
(mask) and ``spare_0_12`` (status), 2.2 and 3.7 um from the change's anchor;
``spare_0_12`` sat on another clock leaf, so the ECO moved its clock pin to
the nearest leaf of its clock (``clknet_leaf_126_clock_root_out`` to
``clknet_leaf_124_clock_root_out``), a metal change above V1. The route is
clean, ``make eco-check`` passed (30 spare cells of at most 30, each new flop
on the nearest leaf and chain of its clock, XOR clean below V1 at every
level), and the worst changed cell keeps 126.8 ps of setup at the slow
corner and 28.6 ps of hold at the fast corner in the ECO stage's own timing.

Sign-off's frozen check failed on the first B sign-off run, on
``clock_tree: spare_0_12 (was on clkbuf_leaf_126_clock_root_out.Y, is on
clkbuf_leaf_124_clock_root_out.Y)``. The move is the one that the B rules
ask for, so ``eco/frozen_except.py`` now also lists the flops whose clock pin
the ECO moved; its ``--check`` failed on the old list, and the B top's
configuration was written again by ``make frozen-except``.

The top's own equivalence proof ended without an answer again (exit 2, the
search used up its share at 509 s). The report lists 11 reference registers
without a partner, ``u_ahb.held_wdata[30:20]`` (cause: dead, synthesis removes
them), and the candidate's 233 unused spare flops; 105 compare points rest on
registers without partner, and random runs made 3,686 paired points differ
without any port showing it. The 1.0 record counted "23 golden registers"; the
checker's line counts registers of both designs on which no port rests. Two
attempts at the cause, each on a copy outside the project:

* the RTL of ``atc_ahb_slave`` holding only the write-data bits that a
  register reads (``held_wdata[19:0]`` and ``[31]``), which takes the 11 dead
  registers out of the reference: no reference register was left without a
  partner, and the proof ended the same way at 533 s;
* the register hints of the A top's synthesis instead of the B top's, since
  the layout's registers come from the A synthesis: no answer at 537 s, with
  the new mask flop now without a partner as well and 3,682 paired points
  differing.

The RTL was therefore not changed, and the row ``equiv_eco_top`` in
``signoff/pending`` stays, with these attempts. Sign-off's equiv and rtl
checks of the B top stand in for the proof, as in 1.0.

The B top's next sign-off run, with the new frozen list, failed its levels
check: no run of the B slice had judged the B slice's GDS. ``make`` had
streamed that GDS again from the same database (its DEF and netlist equal,
byte for byte, those of the 1.0 run), and a GDS written again does not equal
the old one byte for byte, so the 1.0 run of the B slice no longer named it;
the power that run read from the B slice fell back to its views (28.2 mW in
all). The B slice was therefore signed off again with ``--record``, and then
the B top.
The B slice's run gave SIGNOFF PASS with the figures of its 1.0 record, and
the B top's then gave SIGNOFF PASS: setup +58.9 ps, hold +6.8 ps, static drop
0.59%, 221.7 mW, 28 of 30 mutants (18 of 20 in control), its levels check
reading both partitions' runs (``runs/signoff-excerpts.rst``). ``make
checks-b`` passed on the same layouts: scan shift through the 6 chains of the
B slice and the 37 of the B top, and flat timing of the B top over the B
slices in both modes at every corner (setup +40.6 ps, hold +10.1 ps, skew
92.6 ps at the slow corner).


Release 1.1: the top's equivalence proofs, at their cause
---------------------------------------------------------

Runs: the equivalence jobs below, on the layouts of commit ee7acfb (the 1.1
A top and the B top built on it, the 1.0 partitions), on 2026-12-22; then the
make targets of commit 547fe40 on the same layouts. The jobs that are not a
make target were written from the target's own job file, with only the keys
named changed, in a folder outside the project.

The checker's list of what the job's reset sets gave the cause. The job held
the core reset (``rst_n``) alone, for three cycles. The top's resets act
synchronously, each behind a two-flop synchronizer in its own domain
(*Interface specification*, section Resets), and the partitions' reset flops
sit one cycle behind the core reset's synchronizer, so three cycles set 2 of
the top's registers, the two of the core reset's synchronizer, and left 5,377
unset; the fabric domain's reset (``hresetn``) was never asserted. The same
section asks the integrator to hold both resets, with both clocks running,
for at least four cycles. Held so, the reset sets 880 registers after four
cycles and 1,154 after six.

.. list-table::
   :header-rows: 1

   * - Netlist against RTL
     - Reset
     - Pulse guard
     - Spare flops named
     - Answer
   * - B top's layout against the patched RTL (``make equiv-eco-top`` of ee7acfb)
     - core, 3 cycles
     - on
     - no
     - none, 509 s (run of the previous section)
   * - the same
     - both, 6 cycles
     - off
     - no
     - none, 468 s
   * - A top's final netlist against the RTL
     - core, 3 cycles
     - on
     - no
     - none, 456 s
   * - the same
     - both, 6 cycles
     - off
     - no
     - EQUIVALENT, under a minute
   * - A top's synthesized netlist against the RTL
     - both, 6 cycles
     - off
     - no
     - EQUIVALENT, under a minute
   * - B top's synthesized netlist against the patched RTL
     - both, 6 cycles
     - off
     - no
     - EQUIVALENT, under a minute
   * - B top's layout against the A RTL, and the A top's final netlist against
       the patched RTL
     - both, 6 cycles
     - off
     - no
     - NOT-EQUIVALENT, both at ``hrdata[0]`` (the ``ID`` register differs)
   * - B top's layout against the patched RTL
     - both, 6 and 4 cycles
     - off
     - yes
     - EQUIVALENT, under a minute
   * - the same
     - both, 4 cycles
     - on
     - yes
     - none, 450 s
   * - the same
     - core, 3 cycles
     - on
     - yes
     - none, 456 s

So the A top proves once both resets are held as the interface says and the
pulse guard is off for its two clocks. The B top needs one thing more: its two
new registers live in spare flops (``spare_0_11`` for the mask bit,
``spare_0_12`` for the status bit), and with those names the search does not
pair them with ``u_regs.mask_no_context`` and ``u_regs.status_no_context``.
The ECO's own list of changes (``build/eco/top/changed.txt``) says which
spare flop stands for which register; ``flow/equiv_netlist.py`` now names
each such flop after its register in the copy of the netlist that the proof
reads. A name changes nothing in the netlist's function, and the checker's
certificate is checked on its own. The 11 dead write-data registers were not
the cause: the passing proof has them in its reference as before.

The routed-netlist targets (``make equiv-top``, new, for the A top;
``make equiv-eco-slice`` and ``make equiv-eco-top``) now hold every reset of
their level for four cycles, turn the pulse guard off for the top's two clocks
(sign-off's crossings check judges the crossings), and name the ECO's spare
flops. On the layouts of ee7acfb all three ended EQUIVALENT, with a checked
certificate and only the filler, tap and decap cells dropped from the
netlist (339,266 at the top). Their verdicts state the claim: in functional
mode (``scan_en`` at 0), with registers free, from a reset; for the slice,
four ticks of ``clk`` with ``rst_n`` low; for the top, with its two clocks,
both resets applied at once with no tick counted, and the pulse guard off
(*B stepping ECO: tool log excerpts*, last section). The B top's target took 12 s, including a
rerun of its ECO stage (whose inputs' sums had changed in the working folder;
28 gates, 2 flops, 4 reconnected pins, routed clean, as before), the A top's
6 s and the B slice's 5 s. ``make checks`` now runs the A top's proof and ``make
checks-b`` both B proofs; the row ``equiv_eco_top`` is gone from
``signoff/pending``.

Seen failing: ``make equiv-eco-top`` with the two flops' registers swapped
in the ECO's list ended without an answer after 455 s and stopped with exit 1;
``flow/equiv_netlist.py`` stopped with exit 1 on a list naming a spare flop
that the netlist does not hold and a chain end that has no driver.
