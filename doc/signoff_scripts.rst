Sign-off scripts
================

The sign-off command judges each level on its own. Four short scripts of the
project cover what it does not measure: the scan chains of the final
netlists, unknown control outputs after reset, timing of the top flattened
over its partitions, and the floorplan, spare and IR-drop targets. Each one
copies the build outputs that it reads into ``build/checks/`` first, so a
level that is rebuilt while a script runs cannot mix two layouts.

Running the scripts
-------------------

You run them from the project root once the levels are routed and their
hand-off views are written:

.. code-block:: sh

   make scan-slice scan-tracker scan-top   # scan shift through every chain
   make xcheck                             # four-state reset check
   make flat-timing                        # flat timing of the top
   make targets                            # floorplan, spare and IR-drop targets
   make checks                             # all of the above

Every script prints its progress and ends with one result file in
``build/checks/``. Each line of a result file holds the verdict, a key and
the measured figure. A key contains no colon, so a failing line can go into
``signoff/pending`` as it stands.

.. list-table::
   :header-rows: 1

   * - Target
     - Result file
     - Keys
   * - ``scan-LEVEL``
     - ``scan_LEVEL.txt``
     - ``scan_slice``, ``scan_tracker``, ``scan_top``
   * - ``xcheck``
     - ``xcheck.txt``
     - ``xcheck_rtl``, ``xcheck_netlist``
   * - ``flat-timing``
     - ``flat_timing.txt``
     - ``flat_setup_wns_MODE_CORNER``, ``flat_hold_tns_MODE_CORNER``,
       ``flat_latency_CLOCK_CORNER``, ``flat_skew_CLOCK_CORNER``,
       ``flat_unannotated_MODE_CORNER``
   * - ``targets``
     - ``targets.txt``
     - ``outline_ratio``, ``channel_A_B``, ``LEVEL_utilization_pct``,
       ``LEVEL_slvt_pct``, ``LEVEL_spare_area_pct``,
       ``LEVEL_spare_reach_um``, ``ir_drop_total_pct``

A script that cannot run fails. A missing input, a line that cannot be read,
a crash or a time-out each leave a ``fail`` line and a non-zero exit, never a
pass.

Scan shift
----------

``tb/atc_scan_prep.py`` reads the final netlist of the level (at the top, the
top's netlist with the slice and tracker netlists below it) and traces every
chain from ``scan_in`` to ``scan_out`` through scan inputs, buffers,
inverters and partition pins. It compares each length with the level's
``scan_chains.txt`` and predicts the polarity. The scan flop has only a QN
output, so a chain inverts once per flop and its output is inverted when the
length is odd. The top has 37 chains, of which 29 pass through the
partitions. The script also writes a copy of each netlist without fill and tap
cells.

``tb/atc_scan_tb.sv`` then runs the netlist in Verilator with cell models
made from the kit's slow-corner Liberty and the clock-gate model in
``sim/cells/``. With ``scan_en`` at 1 and every clock at the 10 ns shift
period, it shifts a 64-bit prefix (alternating bits, pairs, a walking one and
a walking zero placed by chain number) followed by a pseudo-random sequence
into each chain, and compares ``scan_out`` bit by bit once the chain length
has passed. A chain passes when every compared bit matches.

Limits: the simulation is two-state with no delays, so it shows connectivity,
order and polarity but no shift timing, which the ``shift`` mode of the flat
timing covers. Verilator takes about ten minutes to build the top.

Four-state reset check
----------------------

``tb/atc_xcheck_tb.sv`` runs ``atc_top`` in the simulator in four states,
first as RTL and then as its final netlist with the kit's own cell models.
All inputs are idle and both resets are held for 20 ``clk`` cycles. From the
fourth edge of each clock onward (the sixth for ``irq``) no control output may
be unknown: ``lk_req_ready``, ``lk_rsp_valid``, ``tl_tx_valid``,
``tl_rx_ready``, ``hreadyout``, ``hresp`` and ``irq``. A payload must also be
known in every cycle where its valid is high. After the resets the testbench
writes a context, enables the block, sends five lookups (one without a
context), completes two translation requests, sends an invalidation and
retires every handle, for 600 ``clk`` cycles in all. The run fails if that
traffic does not produce at least five responses, one fault, two translation
requests and one invalidation completion.

Limits: the traffic is short and fixed, so an unknown that only a rare state
reaches is not seen. The netlist run has no delays (the cell timing is off).

Flat timing
-----------

``flow/flat_timing.tcl`` reads the hand-off netlists of the three levels,
links the top and reads each level's parasitics, the partitions at their
instance paths (``u_slice0`` to ``u_slice3``, ``u_tracker``). It then reads the
top's constraints for one mode and reports setup and hold WNS and TNS. One
session runs for each of the modes ``func`` and ``shift`` at each corner SS,
TT and FF. A driver whose net has loads but no parasitics fails the session.
Drivers whose net has no load (spare gate outputs, unused carries) are
counted and left out.

In ``func`` mode the session also measures the insertion delay from the
clock port to every flop and memory clock pin, partitions included, and the
skew between the earliest and the latest of them. The limits are 600 ps and
100 ps. These figures are taken with the derates removed, because the limits
are nominal and a 5% derate would add its own spread to the skew.

Limits: clock gates are not counted as sinks, and the skew is global per
clock rather than between launching and capturing pairs, so it is the
stricter of the two.

Floorplan check at placement
----------------------------

``make check-slice`` (run by ``make ci``) and ``make check-tracker`` run the
floorplan check (``flow/check_floorplan.tcl``) on the detailed placement:
utilization, threshold mix, keep-outs, pin sides and layers, macro facing,
routing layers, scan chains and spares. A placed partition lacks the clock
tree, the hold buffers and the finishing rounds' cells, which only add to its
area. On the layouts of release 1.2 they added 2.1 points of utilization in a
slice (49.2% placed, 51.3% finished) and 2.3 in the tracker (44.4% and
46.7%), from this check at placement and from ``make checks`` on the layouts
of commit 2a4fe77. At placement the check adds these points and judges the
figure that the target speaks of, the finished layout's, within 3 points; the
finished layout's own figure is judged within 2 points by ``make checks``.

Limits: the added points are measured on one build and are not recomputed.
A change that moves the later stages' cell counts by a point or more needs
new figures here.

Targets
-------

The ``targets`` target copies each level's final layout, removes its fill
cells and runs the floorplan check (``flow/check_floorplan.tcl``) on the
result, so that utilization, threshold mix and spares are measured on the
cells as routed. ``flow/check_targets.tcl`` then judges these figures and
measures the rest on the top's layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Outline of the top, width over height
     - 1.8 to 2.2
   * - Channel between stacked partitions
     - at most 10 um
   * - Utilization, slice and tracker
     - 53% and 48%, within 2 points
   * - SLVT share of the logic cells, every level
     - at most 35%
   * - Spare cells, every level
     - at least 3% of the cell area, every cell within 25 um of a cluster
   * - Static IR drop, worst partition plus top
     - at most 2% per rail

The IR drop is read from the figure ``ir_drop_pct`` in each level's sign-off
report (``build/signoff/LEVEL/report.json``). A report gives only its worst
rail, so the sum is taken over the worst rails and can only overstate the
drop on one rail.

Limits: the spine between the two slice columns holds top-level logic and is
not judged as a channel. Utilization at the top has no target and is not
judged.

How each script was seen to fail
--------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - Scan shift
     - Chain 29 of the top given a length one longer than recorded
     - ``scan: chain 29 FAIL, 1047 flops, 96 of 192 bits wrong``
   * - Scan shift
     - Chain 0 of the top given the wrong polarity
     - ``scan: chain 0 FAIL, 1031 flops, 207 of 207 bits wrong``
   * - Scan shift
     - An empty length file
     - ``SCAN FAIL: chain 0 has no usable length or polarity`` for every chain
   * - Four-state check
     - RTL copy in which ``tl_tx_valid`` keeps its value in reset
     - ``XCHECK: tl_tx_valid unknown at clk edge 4`` and exit 1
   * - Flat timing
     - Tracker parasitics cut to their first 100 nets
     - ``fail flat_unannotated_func_SS 20529``, and setup WNS -44.8 ps
   * - Flat timing
     - Slice parasitics at SS missing
     - ``fail flat_inputs_func_SS missing``
   * - Targets
     - No sign-off report with ``ir_drop_pct`` yet
     - ``fail ir_drop_total_pct missing``
   * - Floorplan check at placement
     - Copy of the flow with the slice's utilization target set to 58%, on
       the placed slice of release 1.2
     - ``fail utilization: 49.2% placed, 51.3% with the 2.1 points that the
       later stages add, against 58% within 3 points`` and exit 1
   * - Floorplan check at placement
     - The placed slice of release 1.2, before the later stages' points were
       added
     - ``fail utilization: 49.2% against 53% within 3 points`` (``make ci``)

The B stepping's scripts
------------------------

``make checks-b`` runs the same scan shift and flat timing on the B
stepping, from ``build/eco/``: ``scan-b_slice`` shifts every chain of the B
slice, ``scan-b_top`` every chain of the B top with its B slices and the A
tracker, and ``flat-timing-b`` times the B top over the B slices in both modes
at every corner. The result files are ``scan_b_slice.txt``,
``scan_b_top.txt`` and ``flat_timing_b.txt``, with the A keys. It then
proves both B layout netlists equal to the patched RTL (``equiv-eco-slice``,
``equiv-eco-top``; see below).
``make signoff-b`` runs them after the two B sign-off runs and the ECO check.

Three short scripts go with them:

* ``eco/chains.py`` gives the B chain lengths: the A lengths, plus each flop
  that the ECO stitched in, on the chain that the ECO check found it on. It
  fails on a check log that shows no passed check, or where the stitched
  flops and the flops found on chains do not match.
* ``eco/frozen_except.py`` lists, for each B configuration's ``[frozen]``
  table, the nets whose M1 shapes or V1 cuts differ by place between the A
  and B layouts, and the flops whose clock pin the ECO moved to another clock
  net (a spare flop taken onto the nearest leaf of its clock; release 1.1)
  (``make frozen-except``); with ``--check`` it fails where the
  configuration holds another list, and on layouts whose NETS sections name
  no clock pin.
* ``flow/check_eco.tcl`` holds each change to its spare cells, each new flop
  to the nearest clock leaf and to the chain of the nearest scan flop of its
  own clock, and is followed by the GDS XOR below V1 of every level
  (``make eco-check``).

Each was seen to fail: ``eco/chains.py`` on the log of a failing ECO check
(``chains: ... does not show a passed ECO check``), ``eco/frozen_except.py
--check`` on the B top's configuration as it stood before the top's ECO was
made again, and again on the B top's configuration of release 1.0 against the
ECO on the 1.1 top, whose mask flop moved to another leaf, and on a copy of the
1.1 A top's layout with its clock pins renamed (``no CLK pin found``), and the ECO check on
a copy of the B top with a new flop moved into a chain of the host clock
(``runs/b-stepping-eco.rst``).

Records of the top's buffers and power
--------------------------------------

Two scripts report rather than judge, for the run record *Repair buffers of
the top: release 1.0 against 1.1*. ``make repair-buffers``
(``flow/repair_buffers.tcl``) sorts the top's slew, capacitance and length
repair buffers by the net that the logic drives, through buffers and
inverters, and stops on a repair buffer without such a net. ``make
power-split`` (``flow/power_split.py``) splits each level's sign-off power by
kind of cell from the run's per-instance table, and with ``--check`` fails
unless the kinds add up to the run's total within 1%: it failed on a copy of
the top's table cut to its first two instances (207.5 mW against 223.2 mW).
For release 1.2 the same script, with ``KIND`` set to ``placement`` or
``setup``, sorts each level's buffers of timing-driven placement, the tie cells
that repair split, and setup repair buffers, and ``make hold-buffers`` sorts
every level's hold buffers. ``make top-nets`` (``flow/top_nets.tcl``) lists
the top's nets over or within 5 um of a partition with their worst slew at
the slow corner, and fails when it finds no partition or no such net, or
cannot read a slew: it failed on a missing database and on the slice's
database read as a top. The ECO check's and the scan input check's chain
walks now pass through the kit's delay cells as through buffers; the ECO
check failed on the 1.2 top before that change, finding the B top's two new
flops on no chain.
The scan shift and four-state checks now take every clock gate model in
``sim/cells``; the scan preparation stopped on the top's ``ICGx3`` gates,
which had none, before the model was added.

Equivalence of the placed slice
-------------------------------

``make equiv-slice`` (and ``equiv-tracker``) writes the netlist of the global
placement, builds a reference from the level's RTL files, and proves the two
equal with ``scan_en`` held at 0 and the reset applied for three cycles. CI
runs it on the slice. On the slice of commit ef695d4 the proof took 6 s. It
was seen to fail once: with one AND2 cell of the netlist changed into an OR2,
the checker answered NOT-EQUIVALENT and the target stopped with exit 1.

Equivalence of the routed top and the B layouts
-----------------------------------------------

``make equiv-top`` proves the A top's final netlist equal to the RTL, and
``make equiv-eco-slice`` and ``make equiv-eco-top`` each B layout netlist
equal to the patched RTL; ``make checks`` runs the first, ``make checks-b``
the other two. ``flow/equiv_netlist.py`` prepares the netlist: it cuts the
scan chain ends that the RTL ties low, and names each spare flop that the
ECO took for a register after that register, from the ECO's list of
changes, so that the proof can pair them; it fails on a chain end, port or
spare flop that the netlist lacks. The reference is built from the level's
RTL files, with the partitions as black boxes at the top. The job compares
in functional mode (``scan_en`` at 0), from a reset of every reset input of
the level held for four cycles, as the *Interface specification* (section
Resets) asks of the integrator; for the top's two clocks the guard against
pulses on clocks and resets is off, and sign-off's crossings check judges
the crossings. Only an EQUIVALENT answer passes: NOT-EQUIVALENT and an
answer not found within the 600 s budget both stop the target with exit 1.
On the layouts of commit ee7acfb the three proofs took 5 to 12 s
(record *B stepping ECO*, section Release 1.1: the top's equivalence
proofs, at their cause). Seen failing: ``equiv-eco-top`` with the two
spare flops' registers swapped in the list stopped with exit 1 after 455 s
without an answer, and the preparation script stopped on a list naming a
spare flop and a chain end that the netlist does not hold.
