Release 1.1 run
===============

Run: ``make -j3 signoff`` in a clean clone of commit ad40f53, with an empty
``build/`` and the locked limits beside the clone, on 2026-12-22 from
03:08:13 to 05:58:24 UTC: one uninterrupted run, exit 0, wall time 2 h 50 min
11 s (10,211 s). Nothing was run by hand on its build. The commits after
ad40f53 change records, documents and tool log excerpts only.

Release 1.1 rebuilds the top to recover its repair buffers at their causes
(record *Repair buffers of the top: release 1.0 against 1.1*), rebuilds the B
top on it, and proves the routed A top and both B layouts equal to their RTL
(record *B stepping ECO*, section Release 1.1: the top's equivalence proofs,
at their cause). The partitions' layouts are the 1.0 ones.

The clone's five layouts are the signed-off ones: the final DEFs of the
slice, the tracker and the top, and those of the B slice and the B top, equal
byte for byte those in the working build from which ``runs/signoff.csv`` was
recorded.

What ran, in order
------------------

The end times are those of each step's last output file.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - ``make handoff``: every A level from synthesis to GDS and views
     - 03:11
     - built
   * - ``make handoff-b``: both ECOs, ``make eco-check``, every B level's
       GDS and views
     - 03:15
     - built; ECO check passed (18 and 30 spare cells, XOR clean at every
       level)
   * - ``signoff run signoff/atc_slice.toml``
     - 03:37
     - SIGNOFF PASS
   * - ``signoff run signoff/atc_tracker.toml``
     - 03:59
     - SIGNOFF PASS
   * - ``signoff run signoff/atc_top.toml``
     - 04:25
     - SIGNOFF PASS
   * - ``make checks``: targets, flat timing, four-state reset check, the A
       top's equivalence proof, scan shift
     - 04:33
     - passed
   * - ``make signoff-b``: bump-site and frozen-list checks, then
       ``signoff run signoff/atc_slice_b.toml``
     - 05:08
     - checks passed; SIGNOFF PASS
   * - ``signoff run signoff/atc_top_b.toml``
     - 05:46
     - SIGNOFF PASS
   * - ``make eco-check``
     - 05:49
     - passed
   * - ``make checks-b``: scan shift, flat timing, both B equivalence proofs
     - 05:58
     - passed

Every sign-off run compared its figures with ``runs/signoff.csv`` (record:
44, 44, 45, 44 and 45 items passed), and the lock check passed at every level
(3 of 3 items at the A levels, 2 of 2 at the B levels). Peak memory was not
measured.

A stepping
----------

Setup at SS, hold, static drop, power on the workload and mutants caught
(overall, control), from each run's report:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power (mW)
     - Mutants
   * - slice
     - +18.2
     - +9.5
     - 0.45%
     - 48.4
     - 27 of 30, 16 of 20
   * - tracker
     - +40.7
     - +9.0
     - 0.41%
     - 14.0
     - 28 of 30, 16 of 20
   * - top
     - +58.9
     - +6.7
     - 0.59%
     - 221.7
     - 28 of 30, 18 of 20

The top's verdict lines:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  crossings    8 of 8 items passed, 65 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  constrained  19 of 19 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 560 s
   PASS  exceptions   3 of 3 items passed, 560 s
   PASS  sdc          21 of 21 items passed, 561 s
   PASS  equiv        6 of 6 items passed, 629 s
   PASS  routing      5 of 5 items passed, 822 s
   PASS  rtl          6 of 6 items passed, 823 s
   PASS  bench        16 of 16 items passed, 925 s
   PASS  coverage     3 of 3 items passed, 944 s
   PASS  macros       11 of 11 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 1036 s
   PASS  power        4 of 4 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1404 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS atc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the partitions' last lines:

::

   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atc_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts on the A stepping (``make checks``): every chain
shifted (6 of the slice, 5 of the tracker, 37 of the top), the four-state
reset check passed on the RTL and the netlist, all 42 flat timing lines and
all 18 target lines passed, and the A top's final netlist was proved equal
to the RTL. The main lines:

::

   pass   flat_setup_wns_func_SS                         40.0  at least 0 ps
   pass   flat_hold_wns_func_FF                          10.1  at least 0 ps
   pass   flat_setup_wns_shift_SS                       134.0  at least 0 ps
   pass   flat_hold_wns_shift_FF                         10.1  at least 0 ps
   pass   flat_latency_clk_SS                           449.7  at most 600.0 ps
   pass   flat_skew_clk_SS                               92.6  at most 100.0 ps
   pass   outline_ratio                                  2.11  1.8 to 2.2 (429.4 by 203.0 um)
   pass   top_slvt_pct                                    4.5  at most 35
   pass   top_spare_area_pct                             4.01  at least 3
   pass   top_spare_reach_um                             11.6  at most 25, 0 cells beyond
   pass   ir_drop_total_pct                              1.03  at most 2.0, worst partition plus top

The proof's verdict begins "EQUIVALENT (exit 0): the Lean checker accepted
the certificate"; the whole line is in *B stepping ECO: tool log excerpts*.

B stepping
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power (mW)
     - Mutants
   * - slice (B)
     - +19.1
     - +10.1
     - 0.45%
     - 48.4
     - 27 of 30, 16 of 20
   * - top (B)
     - +58.9
     - +6.8
     - 0.59%
     - 221.7
     - 28 of 30, 18 of 20

The B top's verdict lines:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  crossings    8 of 8 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   13 of 13 items passed, 112 s
   PASS  slack        36 of 36 items passed, 115 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  frozen       7 of 7 items passed, 131 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  macros       11 of 11 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  clocks       16 of 16 items passed, 514 s
   PASS  constrained  19 of 19 items passed, 514 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  sdc          21 of 21 items passed, 515 s
   PASS  routing      5 of 5 items passed, 1348 s
   PASS  bench        16 of 16 items passed, 1380 s
   PASS  rtl          6 of 6 items passed, 1448 s
   PASS  power        4 of 4 items passed, 1467 s
   PASS  coverage     3 of 3 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 1649 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  gatesim      24 of 24 items passed, 2056 s
   PASS  mutants      2 of 2 items passed, 2296 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS atc_top_b: 31 passed; not applicable: antenna, rebuilt, faults

and the B slice's last line:

::

   SIGNOFF PASS atc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO check (``make eco-check``):

::

   check_eco: atc_slice passed, 18 spare cells in use of at most 30
   check_eco: atc_top passed, 30 spare cells in use of at most 30
   atc_slice: xor: 19 layers below V1 compared, 0 differ
   atc_tracker: xor: 19 layers below V1 compared, 0 differ
   atc_top: xor: 20 layers below V1 compared, 0 differ
   eco-check: passed

``make checks-b``: every chain of the B slice and the B top shifted, all 42
flat timing lines of the B top over the B slices passed (setup +40.6 ps at
SS, hold +10.1 ps at FF, latency 449.8 ps and skew 92.6 ps at SS), and both
B layout netlists were proved equal to the patched RTL (EQUIVALENT, the slice
at 05:58:17 and the top at 05:58:24); its last line is ``checks-b: passed``.

What this run does not show
---------------------------

- The placed-cell count stays open: 173,617 with four slices against the
  requirements' "about 109,000" (``signoff/pending``, ``placed_cells_total``).
- Continuous integration ran afterwards, not as part of this run:
  ``.ci/run`` in a clean clone of commit 0c29bcf (ad40f53 with records and
  documents only added), outside the project's folder and with an empty
  ``HOME``, passed (``ci: passed``, exit 0, 74 min); its lock check is N/A
  there, as no locked limits stand beside that clone.
