Release 1.0 run
===============

Run: ``make signoff`` in a clean clone of commit 0478122, with an empty
``build/``, on 2026-12-21 from 09:59 UTC. The A sign-off configurations, the
A RTL, constraints and flow are the same at every later commit up to cf15fc5
(release 1.1 then changes the top's flow; see the record *Repair buffers of
the top: release 1.0 against 1.1*); those commits change records, documents
and tool log excerpts only, apart from
``runs/signoff.csv``, which gains the B rows that this run wrote, and
``signoff/pending``, which gains the row of the B top's own equivalence
proof, a project item that no sign-off check judges.

What ran, in order
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - ``make handoff``: every A level from synthesis to GDS and views
     - 10:08
     - built
   * - ``make handoff-b``: both ECOs, ``make eco-check``, every B level's
       GDS and views
     - 10:19
     - built; ECO check passed (18 and 30 spare cells, XOR clean at every
       level)
   * - ``signoff run signoff/atc_slice.toml``
     - 10:54
     - SIGNOFF PASS
   * - ``signoff run signoff/atc_tracker.toml``
     - 11:26
     - SIGNOFF PASS
   * - ``signoff run signoff/atc_top.toml``
     - 12:08
     - SIGNOFF PASS
   * - ``make checks``: scan shift, four-state reset check, flat timing,
       targets
     - 12:24
     - passed
   * - ``make signoff-b``: the bump-site and frozen-list checks, then the B
       sign-off runs
     - 12:24
     - stopped here by hand, see below
   * - The rest of ``make signoff-b``, run by hand on the same build: both B
       sign-offs with ``--record``, ``make eco-check``, ``make checks-b``
     - 14:25
     - both SIGNOFF PASS; ECO check and B checks passed

The clone's wall time to the stop was 2 h 25 min, with a peak of 9.6 GB in
one process.

Why the B sign-offs were run by hand
------------------------------------

``runs/signoff.csv`` held no figures for ``atc_slice_b`` and ``atc_top_b``,
so the sign-off's record check of both B levels could only fail ("runs/signoff.csv
has no row for atc_slice_b: run once with --record, and commit it", seen
in a short run of the slice's slack and record groups before this run
reached them). The make target was therefore stopped when ``make signoff-b``
had passed its first three checks, and the rest of its recipe was run with
``--record`` added to the two sign-off runs, on the same build. The B rows of
``runs/signoff.csv`` come from those runs. A later ``make signoff`` compares
the B levels with them, as it does the A levels. So the release is not one
uninterrupted ``make signoff``: the A part is, and the B part is its recipe
run step by step.

The lock check is N/A in the clone, which has no locked limits beside it to
compare with; ``signoff run signoff/LEVEL.toml --only lock`` in the working
tree passed for all five configurations on the same day. The lock's N/A line
is left out of the verdict lines below.

A stepping
----------

Each A run compared its figures with ``runs/signoff.csv`` (record: 44, 44
and 45 items passed), so the release reproduces the recorded sign-off of the
A stepping: setup +18.2, +40.7 and +39.8 ps at SS, hold +9.5, +9.0 and
+9.6 ps, static drop 0.45%, 0.41% and 0.70%, mutants 27, 28 and 28 of 30.

The top's verdict lines:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  crossings    8 of 8 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  corners      11 of 11 items passed, 215 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  rtl          6 of 6 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 724 s
   PASS  macros       11 of 11 items passed, 1465 s
   PASS  bench        16 of 16 items passed, 1495 s
   PASS  coverage     3 of 3 items passed, 1521 s
   PASS  power        4 of 4 items passed, 1676 s
   PASS  routing      5 of 5 items passed, 1942 s
   PASS  gatesim      24 of 24 items passed, 2054 s
   PASS  ir           2 of 2 items passed, 2063 s
   PASS  exceptions   3 of 3 items passed, 2330 s
   PASS  clocks       16 of 16 items passed, 2331 s
   PASS  constrained  19 of 19 items passed, 2331 s
   PASS  drc          3 of 3 items passed, 2331 s
   PASS  sdc          21 of 21 items passed, 2333 s
   PASS  mutants      2 of 2 items passed, 2510 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS atc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and the partitions' last lines:

::

   SIGNOFF PASS atc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atc_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's scripts on the A stepping:

::

   pass   scan_slice  6 chains
   pass   scan_tracker  5 chains
   pass   scan_top  37 chains
   pass   xcheck_rtl
   pass   xcheck_netlist
   pass   flat_setup_wns_func_SS                         22.3  at least 0 ps
   pass   flat_hold_wns_func_FF                          10.2  at least 0 ps
   pass   flat_setup_wns_shift_SS                       100.7  at least 0 ps
   pass   flat_hold_wns_shift_FF                         10.2  at least 0 ps
   pass   flat_latency_clk_SS                           444.7  at most 600.0 ps
   pass   flat_skew_clk_SS                               81.7  at most 100.0 ps
   pass   outline_ratio                                  2.11  1.8 to 2.2 (429.4 by 203.0 um)
   pass   ir_drop_total_pct                              1.15  at most 2.0, worst partition plus top

All 42 flat timing lines and all 18 target lines passed; none failed.

B stepping
----------

Both B sign-offs ran with ``--record`` (so their record check is N/A: the
run writes the figures instead of comparing them) and gave SIGNOFF PASS. The
B slice: setup +19.1 ps at SS, hold +10.1 ps, drop 0.45%, mutants 27 of 30
(16 of 20 in control), 47 nets rerouted and no cell added, removed, resized
or moved. The B top: setup +16.6 ps, hold +9.6 ps, drop 0.70%, mutants 28 of
30 (18 of 20), 74 nets rerouted and no cell changed; its levels check read
the B slices' runs. The B top's verdict lines:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  crossings    8 of 8 items passed, 143 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  corners      11 of 11 items passed, 221 s
   PASS  frozen       7 of 7 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 695 s
   PASS  exceptions   3 of 3 items passed, 1009 s
   PASS  clocks       16 of 16 items passed, 1009 s
   PASS  constrained  19 of 19 items passed, 1010 s
   PASS  sdc          21 of 21 items passed, 1012 s
   PASS  equiv        6 of 6 items passed, 1758 s
   PASS  macros       11 of 11 items passed, 1761 s
   PASS  bench        16 of 16 items passed, 2038 s
   PASS  coverage     3 of 3 items passed, 2105 s
   PASS  rtl          6 of 6 items passed, 2156 s
   PASS  routing      5 of 5 items passed, 2290 s
   PASS  power        4 of 4 items passed, 2331 s
   PASS  ir           2 of 2 items passed, 2539 s
   PASS  drc          3 of 3 items passed, 2902 s
   PASS  mutants      2 of 2 items passed, 3276 s
   PASS  gatesim      24 of 24 items passed, 3365 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

and the B slice's last line:

::

   SIGNOFF PASS atc_slice_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The B slice's run took 47 min and the B top's 56 min, beside a CI run of
the same tree at low priority.

``make eco-check`` on the release build:

::

   check_eco: atc_slice, 147103 cells before and 147103 after
   check_eco: atc_slice passed, 18 spare cells in use of at most 30
   check_eco: atc_top, 346700 cells before and 346700 after
   check_eco: atc_top passed, 30 spare cells in use of at most 30
   atc_slice: xor: 19 layers below V1 compared, 0 differ
   atc_tracker: xor: 19 layers below V1 compared, 0 differ
   atc_top: xor: 20 layers below V1 compared, 0 differ
   eco-check: passed

``make checks-b``:

::

   scan: b_slice passed
   scan: b_top passed
   pass   flat_setup_wns_func_SS                          8.0  at least 0 ps
   pass   flat_hold_wns_func_SS                          26.0  at least 0 ps
   pass   flat_latency_clk_SS                           444.8  at most 600.0 ps
   pass   flat_skew_clk_SS                               81.7  at most 100.0 ps
   pass   flat_setup_wns_func_FF                        240.3  at least 0 ps
   pass   flat_hold_wns_func_FF                          10.2  at least 0 ps
   pass   flat_setup_wns_shift_SS                        99.5  at least 0 ps
   pass   flat_hold_wns_shift_SS                         26.0  at least 0 ps
   pass   flat_setup_wns_shift_FF                       553.9  at least 0 ps
   pass   flat_hold_wns_shift_FF                         10.2  at least 0 ps

42 flat timing lines passed and 0 lines failed.
