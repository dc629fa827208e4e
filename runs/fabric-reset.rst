Fabric reset and scan restitching: release 1.3
==============================================

Release 1.3 mends a register fault after a fabric reset and a fault of the
layout flow that its rebuilt top brought out. This record holds the runs
that showed each fault, the mends, and the layout and sign-off of the
result. Every run below was made on 2026-12-23 in a working build whose
``build/`` started empty.

Register transfers lost after a fabric reset
--------------------------------------------

The top passed ``hresetn`` through a two-flop synchronizer on ``hclk`` and
reset the AHB-Lite slave from its output, so the slave was still in reset at
the first two ``hclk`` edges after ``hresetn`` rose. In reset it drives
``hreadyout`` high and ``hresp`` OKAY and ignores an address phase, so a
transfer sampled at either edge ended OKAY without being performed: a write
was lost and a read returned the previous transfer's data. AHB-Lite releases
``hresetn`` synchronously to ``hclk``, and a manager may start a transfer at
the first edge after it rises.

Mend (commit ea22d9c): the slave takes ``hresetn`` from the pin, and the
synchronizer is gone in both steppings (the B RTL is the A RTL with the
patches in ``eco/``). ``hresetn`` is timed like the other AHB-Lite inputs in
both modes (1.0 ns input delay on ``hclk``, hold checked), in place of the
1 ns bound and hold false path of an asynchronous input, and both top
configurations list it as a synchronous reset, with no crossing.

Test: the ``fabric_reset`` run gains four transfers, each after a fabric
reset of its own: a write and a read of ``IRQ_MASK`` with the address phase
sampled at the first and at the second ``hclk`` edge after ``hresetn``
rises. Each must be held with ``hreadyout`` low, end OKAY and take effect;
each write is read back. The bench's check that ``hreadyout`` is high in a
fabric reset starts after the first edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - ``hclk`` (ns)
     - Result
   * - before the mend (``rtl/atc_top.v`` and ``eco/top.rtl.patch`` of
       commit ad08b86), testbench of commit ea22d9c
     - A, ``fabric_reset``
     - 2.0, 3.7, 5.3, 8.3
     - fails at each period with 12 errors
   * - the same
     - B, ``fabric_reset``
     - 2.0
     - fails with 12 errors
   * - commit ea22d9c
     - A, all 19 runs (``make -f tb/bench.mk bench``)
     - 2.0
     - all pass; ``fabric_reset`` 1,741 cycles
   * - the same
     - B, all 22 runs (``make bench-b``)
     - 2.0
     - all pass

The errors on the RTL before the mend, at 2.0 ns (the other periods give the
same twelve at other cycles)::

   ERROR cycle 480: hreadyout is 0 while the bus is idle in a fabric reset
   ...
   ERROR cycle 1082: register write of 0000000c at hclk edge 1 after a fabric reset ended without a wait state
   ERROR cycle 1102: IRQ_MASK written at hclk edge 1 after a fabric reset (0000000c) reads 00000024, expected 00000021
   ERROR cycle 1118: register read of 0000000c at hclk edge 1 after a fabric reset ended without a wait state
   ERROR cycle 1118: IRQ_MASK read at hclk edge 1 after a fabric reset gave 00000024, expected 00000021
   ERROR cycle 1136: register write of 0000000c at hclk edge 2 after a fabric reset ended without a wait state
   ...

No other port samples a transfer while the logic behind it is held by a
synchronized reset: the lookup and descriptor ports hold their ready low
under the core reset, and the retirement port, which has no handshake,
drops retirements during a core reset, as the interface specification
allows.

STATUS bit 0 cleared by bit 31 in the rebuilt top
-------------------------------------------------

``make handoff handoff-b`` at commit 44abc03 rebuilt the top (final setup
+50.7 ps, hold +11.7 ps, 0 wiring faults; the partitions are unchanged). Its
sign-off (``signoff run signoff/atc_top.toml --record``, stopped after the
checks below had ended) failed three checks::

   FAIL  equiv        5 of 6 items passed, 1154 s
           fail registers: 1 of 7281 registers' next states differ from the synthesised netlist: u_regs.status_low[0]
   FAIL  rtl          5 of 6 items passed, 1728 s
           fail registers: 1 of 7281 registers' next states differ from the RTL: u_regs.status_low[0]
   FAIL  gatesim      23 of 24 items passed, 1746 s
           fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: 7 errors in test registers, after: ERROR cycle 4944: STATUS after clearing bit 0 (00000008) reads 0000002f, expected 0000002e

and the project's proof of the final top netlist (``make equiv-top``) ended
NOT-EQUIVALENT at ``irq``. The other 23 checks that had ended passed, and 3
were not applicable.

The clear gate of ``STATUS`` bit 0 (``_42599_``, pin B3) read
``u_ahb.held_wdata[0]`` in every checkpoint up to scan stitching, and a
buffer of ``held_wdata[31]`` from the clock tree stage on. The ``hclk``
chain ended on ``held_wdata[0]``, whose output also fed that gate, and
repair before the tree had put one buffer (``load_slew15404``) on that net
for both the gate and the output buffer of ``scan_out[36]``. Restitching
by leaf gave the chain a new last flop, ``held_wdata[31]``, and moved the
shared buffer's input to it, with the gate. No earlier layout had such a
buffer at a chain end.

Mend (commit 0e16f0c): the restitch moves only the part of the path to the
scan output that carries nothing else (here the output buffer), or the port
itself, and compares the source of every functional input pin and output
port, traced through buffers, before and after restitching; the stage stops
on any change. With the old move and the new comparison, the top's clock
tree stage stops::

   scan chain 36: 73 flops, 27 leaf changes before, 11 after
   Error: clock_tree_old_move.tcl, 791 restitching changed the source of 1 functional pins, among them _42599_/B3

With the mend it reports 60,110 functional pins and ports with their
sources kept at the top, 83,965 in the slice and 102,946 in the tracker.

Layout
------

``make handoff handoff-b`` at commit 0e16f0c, on the build above. The
slice's and the tracker's clock tree checkpoints came out byte for byte as
before the mend, so their later stages did not run again; their inputs are
those of release 1.2. The top was rebuilt from its clock tree on:

.. code-block:: text

   global route: worst setup slack -157.3 ps, worst hold slack -73.8 ps
   global route, repaired: worst setup slack 20.7 ps, worst hold slack -73.8 ps
   final: worst setup slack 34.0 ps, worst hold slack 10.1 ps, 0 wiring faults
   SS: worst setup slack 34.0 ps, total 0.0 ps, worst hold slack 19.0 ps, total 0.0 ps
   TT: worst setup slack 231.1 ps, total 0.0 ps, worst hold slack 17.4 ps, total 0.0 ps
   FF: worst setup slack 286.1 ps, total 0.0 ps, worst hold slack 10.2 ps, total 0.0 ps

The project's proof of the final top netlist (``make equiv-top``) ends
EQUIVALENT. The B stepping's ECOs on it: the slice 18 spare cells, the top
26 gates and 2 flops (28 of 30), both routed with 0 wiring faults, and the
ECO check passed with no layer below V1 changed at any level (``make
eco-check``). ``make frozen-except`` lists 33 nets of the B top whose M1 or
V1 the ECO changed, and no moved clock pin.

Cells and buffers (``make cell-origins``, ``make hold-buffers``, ``make
repair-buffers``): the top places 35,542 cells (35,321 in 1.2), 162,595 in
all with four slices; it has 1,836 hold buffers (1,525 in 1.2) and no
placement buffer. The hold buffers by class at FF:

.. code-block:: text

   class            chains     cts   route  finish   total launch_ps capture_ps  slack_ps same_leaf
   from_partition       68       0      88       0      88     292.9     303.9      14.2         0
   input_port          277       0     314       7     321     250.9     272.4      10.6         0
   lk_req_data        1070       0    1158      51    1209     251.2     286.3      10.6         0
   register_data        27       0      31       0      31     246.0     292.9      17.0         0
   scan_link           159       2     185       0     187     247.4     294.2      10.5         0

Against 1.2 (47, 221, 1,074, 75 and 107 buffers, and one on an output
port), every class but the register paths grew. The middle capture of the
``lk_req_data`` paths is 35.1 ps after their launch, against 27.7 ps in
1.2. The tree was not tuned again, so the top misses its 1.2 aim of 1,500
further (``signoff/pending``).

``make exceptions``: 2,835 endpoints under path exceptions in ``func`` and
2,806 in ``shift``, and 7,558 under the ``scan_en`` case analysis, as on the
layout of commit ea22d9c.

Sign-off
--------

Every level of both steppings was signed off on the build of commit
0e16f0c, one whole run at a time, in the order below. The top's ``levels``
check needs a passing run of each partition on the same GDS, so the slice,
the tracker and the B slice, whose inputs are those of 1.2, were signed off
again without ``--record``: their record check compared their figures with
the 1.2 runs in ``runs/signoff.csv`` and passed (44 of 44 each). The top and
the B top recorded theirs with ``--record``. A first run of the rebuilt top,
made before the partitions', failed only ``levels`` for that reason and
recorded 13.9 mW for the top, without its partitions' power; the top's run
below replaced those figures.

.. list-table::
   :header-rows: 1

   * - Run (UTC)
     - Verdict
     - Setup at SS (ps)
     - Hold, worst corner (ps)
     - Power (mW)
     - Drop
   * - ``signoff run signoff/atc_slice.toml``, 20:47 to 21:16
     - SIGNOFF PASS
     - +22.1
     - +8.1
     - 48.6
     - 0.51%
   * - ``signoff run signoff/atc_tracker.toml``, 21:16 to 21:44
     - SIGNOFF PASS
     - +45.4
     - +11.2
     - 13.9
     - 0.41%
   * - ``signoff run signoff/atc_top.toml --record``, 21:44 to 22:17
     - SIGNOFF PASS
     - +56.0
     - +5.0 (FF; +19.0 at SS, +13.3 at TT)
     - 222.1
     - 0.68%
   * - ``signoff run signoff/atc_slice_b.toml -D a_build=build``, 22:17 to
       23:04
     - SIGNOFF PASS
     - +22.1
     - +8.1
     - 48.6
     - 0.51%
   * - ``signoff run signoff/atc_top_b.toml -D a_build=build --record``,
       23:04 to 23:53
     - SIGNOFF PASS
     - +56.0
     - +5.3 (FF)
     - 222.1
     - 0.68%

The top's run passed all 29 checks that apply, among them ``equiv`` and
``rtl`` (6 of 6 each) and ``gatesim`` (24 of 24); its bench gave 3,614
lookups per 1,000 cycles (2,981 on random traffic), its mutants 28 of 30
and 18 of 20 in control, its coverage 98.5% of lines and 98.0% of branches.
Its verdict lines are in *Sign-off report excerpts*, section *Release 1.3*.

The project's scripts on the same build: ``make checks`` passed (exit 0 at
22:35: every chain of the slice, the tracker and the top shifted, the
four-state reset check passed on the RTL and the netlist, all flat timing
and target lines passed, among them setup +34.0 ps at SS, hold +10.1 ps at
FF, latency 484.4 ps and skew 91.9 ps at SS and 1.19% of drop in all, and
the A top's final netlist was proved equal to the RTL);
``make checks-b`` passed (every chain of the B slice and the B top shifted,
flat timing of the B top over the B slices at +34.0 ps of setup at SS and
+10.1 ps of hold at FF, latency 484.4 ps and skew 91.9 ps at SS, and both B
layout netlists proved equal to the patched RTL); ``make eco-check`` passed
within ``make handoff-b``. ``make power-split``: the top's own cells take
13.9 mW of its 222.1 mW.

What this record does not show
------------------------------

- No release run in a clean clone was made for 1.3: every figure comes from
  the working build named above.
- The negative run of the restitch comparison used a scratch copy of the
  clock tree stage with the old move; that copy is not kept in the tree.
- The hold-buffer growth at the top was measured, not mended.
